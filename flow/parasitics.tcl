# ---------------------------------------------------------------
# parasitics.tcl   wire parasitics at each corner, as sign-off reads them
# ---------------------------------------------------------------

# Sign-off extracts the routed layout with the kit's via resistances from
# the technology LEF (20 ohm a cut on Via1 to Via4, where the platform's
# estimate takes 2) and scales the capacitance of its one extraction model
# by corner: its SPEF of run release1 carries a capacitance unit of
# 1.12 pF at the slow corner and 0.88 pF at the fast one. The flow did
# neither, and read that run's worst path 0.72 ns better than sign-off
# (-1.325 against -2.047 ns). Every stage now estimates and extracts the
# same way.
set corner_cap_scale {slow 1.12 fast 0.88}

# Resistance of each cut layer, ohms, from the kit's technology LEF
proc kit_via_resistances {} {
  global platform_dir
  set channel [open $platform_dir/lef/sg13g2_tech.lef]
  set resistances [dict create]
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  foreach via {Via1 Via2 Via3 Via4} {
    if {![dict exists $resistances $via]} { error "no resistance for $via in the kit's technology LEF" }
  }
  return $resistances
}

# Estimates: the platform's layer and wire values, capacitance scaled at
# each corner, vias at the kit's resistance. The platform's file is read
# for its values, so that nothing of it is copied here.
proc set_corner_rc {{single ""}} {
  global platform_dir corner_cap_scale
  source $platform_dir/setRC.tcl
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set vias [kit_via_resistances]
  # A session with one corner takes the values of the corner named
  if {$single ne ""} {
    set targets [list $single {}]
  } else {
    set targets {}
    dict for {corner scale} $corner_cap_scale { lappend targets $corner [list -corner $corner] }
  }
  foreach {corner option} $targets {
    set scale [dict get $corner_cap_scale $corner]
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        set_layer_rc {*}$option -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
        set_wire_rc {*}$option $kind -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
    dict for {via ohms} $vias {
      if {[[ord::get_db_tech] findLayer $via] eq "NULL"} continue
      set_layer_rc {*}$option -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Extraction of the routed database into SPEF, PATH at nominal
# capacitance and one file a corner beside it (PATH with _slow or _fast
# before the extension), each read for its corner. The cut layers take
# the kit's resistances first, as in sign-off.
proc extract_corners {path} {
  global platform_dir corner_cap_scale
  dict for {via ohms} [kit_via_resistances] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $path
  dict for {corner scale} $corner_cap_scale {
    set scaled [corner_spef $path $corner]
    set in  [open $path]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} { error "no capacitance unit of 1 PF in $path" }
    read_spef -corner $corner $scaled
  }
}

proc corner_spef {path corner} {
  return "[file rootname $path]_$corner[file extension $path]"
}

# A SPEF of the routing stage, read again per corner
proc read_corner_spefs {path} {
  global corner_cap_scale
  foreach corner [dict keys $corner_cap_scale] {
    set file [corner_spef $path $corner]
    if {![file exists $file]} { error "missing $file" }
    read_spef -corner $corner $file
  }
}
