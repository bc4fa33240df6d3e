# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no net scan_en to drive the scan enables"
}

# Replace each flop by the scan flop of the same drive and threshold
# Both have only QN, so the functional polarity stays. swapMaster refuses masters with more pins, so
# the scan flop is a new instance that takes over the name and nets. The SI pins stay open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master_name"
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Refuse storage cells that have no scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 913 "[$inst getName] ($master_name) has no scan flop"
  }
}

utl::info FLW 914 "swapped $swapped flops for scan flops"
