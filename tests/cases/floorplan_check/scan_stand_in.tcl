# A stand-in top for the scan items of the floorplan check, built from the kit's cells: eight bare
# slices on chains 0 to 15, a few top flops on chains 16 to 20, lock-up latches on two hops, and the
# faults that SCAN_STAND_IN_FAULTS lists.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The check tells flops and latches apart by the masters' sequential flag, which Liberty sets
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set faults $::env(SCAN_STAND_IN_FAULTS)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip mcr]

proc rect {x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  return $rect
}
$block setDieArea [rect 0 0 495 330]
$block setCoreArea [rect 10 10 485 320]

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc port {name direction} {
  set bterm [odb::dbBTerm_create [net $name] $name]
  $bterm setIoType $direction
}

# Cells stand in a row along the south of the core.
set next_x [expr {20 * $dbu}]
proc cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $::next_x [expr {20 * $::dbu}]
  $inst setPlacementStatus PLACED
  incr ::next_x [expr {2 * $::dbu}]
  foreach {pin net_name} $pins {
    if {$net_name ne ""} {
      [$inst findITerm $pin] connect [net $net_name]
    }
  }
  return $inst
}

proc flop {name clock scan_input output} {
  cell $name SDFHx1_ASAP7_75t_L [list CLK $clock SE scan_en SI $scan_input QN $output]
}

proc latch {name clock data output} {
  cell $name DLLx1_ASAP7_75t_L [list CLK $clock D $data Q $output]
}

proc buffer {name input output} {
  cell $name BUFx2_ASAP7_75t_L [list A $input Y $output]
}

# PORTS AND CLOCK BRANCHES
foreach name {core_clk ring_clk scan_en} {
  port $name INPUT
}
for {set index 0} {$index < 21} {incr index} {
  port "scan_in\[$index\]" INPUT
  port "scan_out\[$index\]" OUTPUT
}
buffer clock_a core_clk clock_a
buffer clock_b core_clk clock_b
cell tie_high TIEHIx1_ASAP7_75t_L {H one}
cell tie_low TIELOx1_ASAP7_75t_L {L zero}

# SLICES
# Slice k carries chains 2k and 2k + 1 and has its number tied on slice_id.
set library [odb::dbLib_create $db slices $tech]
set slice_master [odb::dbMaster_create $library mcr_slice]
$slice_master setType BLOCK
$slice_master setWidth [expr {106 * $dbu}]
$slice_master setHeight [expr {114 * $dbu}]
foreach pin {scan_in[0] scan_in[1] slice_id[0] slice_id[1] slice_id[2]} {
  odb::dbMTerm_create $slice_master $pin INPUT
}
foreach pin {scan_out[0] scan_out[1]} {
  odb::dbMTerm_create $slice_master $pin OUTPUT
}
$slice_master setFrozen
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [odb::dbInst_create $block $slice_master "slice_$slice"]
  $inst setLocation [expr {(20 + 118 * ($slice % 4)) * $dbu}] [expr {(60 + 126 * ($slice / 4)) * $dbu}]
  $inst setPlacementStatus FIRM
  for {set bit 0} {$bit < 3} {incr bit} {
    [$inst findITerm "slice_id\[$bit\]"] connect [net [expr {($slice >> $bit) & 1 ? "one" : "zero"}]]
  }
  foreach pin {0 1} {
    set chain [expr {2 * $slice + $pin}]
    [$inst findITerm "scan_in\[$pin\]"] connect [net "scan_in\[$chain\]"]
    [$inst findITerm "scan_out\[$pin\]"] connect [net "scan_out\[$chain\]"]
  }
}

# TOP CHAINS
# Chain 16 hops from clock branch a to branch b through a buffered lock-up latch, beside a
# functional path between the same flops. Chain 17 makes the same hop without a latch.
flop chain16_first clock_a {scan_in[16]} chain16_first_q
buffer chain16_data chain16_first_q chain16_latch_d
latch lockup_latch_16 clock_a chain16_latch_d chain16_latch_q
buffer chain16_scan chain16_latch_q chain16_second_si
flop chain16_second clock_b chain16_second_si {scan_out[16]}
cell chain16_logic NAND2xp33_ASAP7_75t_L {A chain16_first_q B chain16_first_q Y chain16_second_d}
[[$block findInst chain16_second] findITerm D] connect [net chain16_second_d]

flop chain17_first clock_a {scan_in[17]} chain17_first_q
flop chain17_second clock_b chain17_first_q {scan_out[17]}
flop chain18_flop clock_a {scan_in[18]} {scan_out[18]}
flop chain19_flop clock_b {scan_in[19]} {scan_out[19]}

# Chain 20 is the ring clock's, with a lock-up latch straight from flop to flop.
flop chain20_first ring_clk {scan_in[20]} chain20_first_q
latch lockup_latch_20 ring_clk chain20_first_q chain20_latch_q
flop chain20_second ring_clk chain20_latch_q {scan_out[20]}

# FAULTS
foreach fault $faults {
  switch $fault {
    shared {
      # The latch's Q also feeds the functional path.
      [[$block findInst chain16_logic] findITerm B] connect [net chain16_latch_q]
    }
    functional {
      # A latch between the functional logic and its flop
      [[$block findInst chain16_second] findITerm D] connect [net functional_latch_q]
      latch functional_latch clock_a chain16_second_d functional_latch_q
    }
    polarity {
      # Chain 20's latch opens while its clock is high, and a flop without scan stands beside it.
      [$block findInst lockup_latch_20] swapMaster [$db findMaster DHLx1_ASAP7_75t_L]
      cell plain_flop DFFHQNx1_ASAP7_75t_L {CLK ring_clk D chain20_first_q}
    }
    broken {
      # Chain 16 stops at the flop after its latch.
      [[$block findInst chain16_second] findITerm QN] connect [net chain16_loose]
    }
    clocks {
      # Chain 20's latch runs on the core clock, and chain 18 goes on through a latch to a ring flop.
      [[$block findInst lockup_latch_20] findITerm CLK] connect [net core_clk]
      [[$block findInst chain18_flop] findITerm QN] connect [net chain18_flop_q]
      latch lockup_latch_18 clock_a chain18_flop_q chain18_latch_q
      flop chain18_ring ring_clk chain18_latch_q {scan_out[18]}
    }
    default {
      error "scan_stand_in: no fault $fault"
    }
  }
}
write_db $::env(SCAN_STAND_IN_DB)
