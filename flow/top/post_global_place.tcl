# the fences have placed their cells; repair and legalisation may now put new cells beside them
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] receive.tcl]
source [file join [file dirname [info script]] reset_stages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# the scan output buffers are new cells
global_connect
