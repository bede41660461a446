# Scan flop replacement

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Invert the scan enable once for the reset flops' muxes
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

# Swap plain flops for their scan twins and put a mux ahead of each reset flop,
# because no scan flop in the library has an asynchronous reset
set swapped 0
set muxed 0
set skipped {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    if {[string match DFF* $master]} {
      lappend skipped $name
    }
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    # Rebuild the flop under its own name, since swapMaster needs equal pin counts
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    set data [$inst findITerm D]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    $data disconnect
    $data connect $muxed_net
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_enable_n
    [$mux findITerm B2] connect $functional
    [$mux findITerm Y] connect $muxed_net
    incr muxed
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    error "$name is a $master, which the scan replacement does not handle"
  }
}
puts "Scan: $swapped flops swapped to SDFH, $muxed reset flops given a mux, [llength $skipped] left out"
foreach name $skipped {
  puts "  left out of scan: $name"
}

write_db $::env(STAGE_OUT)
