# the state unit (pending flags, picker, forwarding) is kept north of the key RAM, beside the state RAM and
# above it where rows remain. Spread down the logic column it sent about 200 nets through the column beside the
# key RAM, which then could not route in the 25 um bank.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc macro_box {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return [$inst getBBox]
        }
    }
    error "regions.tcl: no $master_name"
}

set key_box [macro_box fakeram_256x128]
set state_box [macro_box fakeregfile_128x64]

set region [odb::dbRegion_create $block state_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$key_box yMax] [$state_box xMin] [$core yMax]
odb::dbBox_create $region [$core xMin] [$state_box yMax] [$core xMax] [$core yMax]

set group [odb::dbGroup_create $region state_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_state.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "regions.tcl: $members cells of the state unit in state_region"

# the ready register stays in the rows below the key RAM, next to its pin. Placed with the admin logic it
# drove req_ready over 87 um of wire and missed the port budget by 3.7 ps in the flow's final report.
set ready_region [odb::dbRegion_create $block ready_region]
$ready_region setRegionType INCLUSIVE
odb::dbBox_create $ready_region [$core xMin] [$core yMin] [$key_box xMin] [$key_box yMin]
set ready_group [odb::dbGroup_create $ready_region ready_group]
$ready_group addInst [$block findInst {u_admin.req_ready$_SDFF_PP0_}]
puts "regions.tcl: u_admin.req_ready in ready_region"
