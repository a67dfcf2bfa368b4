# each DFFHQN becomes the SDFH of the same drive and threshold voltage, under the same name. The masters differ
# in pins, so a new instance takes over the nets; SE goes to scan_en, and SI waits for the stitch.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap.tcl: $swapped flip-flops swapped for SDFH"
