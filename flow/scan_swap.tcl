# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Replace each DFFHQN by the SDFH of the same drive and threshold. The two masters differ in their
# pins, so each flop is rebuilt under its own name and its nets are joined again. SE goes to scan_en
# at once, SI waits for the stitch after the first placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to SDFH"
dict for {master_name count} $kept {
  puts "left out of scan: $count $master_name"
}

save_stage 2_scan_swap
