# Scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable from its pad
set scan_enable_net NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] == "u_pad_scan_enable"} {
    set scan_enable_net [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable_net == "NULL"} {
  utl::error FLW 10 "No scan enable net on the pad u_pad_scan_enable."
}

# flops with a scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?_[0-9]+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Rebuild each flop as its twin under the same name, because the twin has two more pins and
# the master cannot be swapped in place. Scan data comes from the flop's own output until
# the chains are stitched, so a flop holds its value in shift.
foreach inst $flops {
  regexp {^sg13g2_dfrbp(q?_[0-9]+)$} [[$inst getMaster] getName] -> suffix
  set twin [$db findMaster sg13g2_sdfrbp$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
}

# report the replacement
set left 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::info FLW 11 "Replaced [llength $flops] flops by scan flops, $left left."
if {$left > 0} {
  utl::error FLW 12 "Flops without a scan twin remain."
}
