source flow/common.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
read_db $results_dir/6_final.odb

# NETLISTS
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff_dir/szeged_rect.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff_dir/szeged_rect.pg.v

# SPARE LIST
# Rows go group by group, and within a group row by row from the west. The place is the lower-left
# corner of the placed cell, as DEF gives it. An ECO that takes a spare marks its row used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(x[0-9]{2}y[0-9]{2})_([a-z0-9_]+)$} $name -> group kind]} {
        utl::error FLW 75 "Spare instance $name is not named spare_<group>_<kind>"
    }
    lassign [$inst getLocation] x y
    lappend spares [list $group [expr {double($y) / $dbu}] [expr {double($x) / $dbu}] $name \
        [[$inst getMaster] getName] $kind [$inst getOrient]]
}
if {![llength $spares]} {
    utl::error FLW 76 "No spare instances in 6_final.odb"
}
set stream [open $handoff_dir/szeged_rect_spares.tsv w]
puts $stream [join {instance cell group kind x_um y_um orientation use} \t]
foreach spare [lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $spares]]] {
    lassign $spare group y x name cell kind orient
    puts $stream [join [list $name $cell $group $kind [format %.3f $x] [format %.3f $y] $orient free] \t]
}
close $stream
set groups [lsort -unique [lmap spare $spares {lindex $spare 0}]]
utl::report "Spare list: [llength $spares] cells in [llength $groups] groups"

# ANTENNA AREAS OF THE KIT CELLS
# Gate and diffusion area of every cell pin, summed over the LEF's statements of that pin.
set gate_area [dict create]
set diff_area [dict create]
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}
foreach lef $lef_files {
    set stream [open $lef]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
            set sum [expr {[dict exists $gate_area $macro/$pin] ? [dict get $gate_area $macro/$pin] : 0.0}]
            dict set gate_area $macro/$pin [expr {$sum + $area}]
        } elseif {$pin ne "" && [regexp {^\s+ANTENNADIFFAREA ([0-9.]+)} $line -> area]} {
            set sum [expr {[dict exists $diff_area $macro/$pin] ? [dict get $diff_area $macro/$pin] : 0.0}]
            dict set diff_area $macro/$pin [expr {$sum + $area}]
        }
    }
    close $stream
}

# ANTENNA AREAS OF THE BLOCK PINS
# Every cell pin on a port's net inside the block counts: inputs give gate area, drivers and diodes
# give diffusion area. A signal cell pin without antenna data would leave a port's figure short.
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $gate_area $key] && ![dict exists $diff_area $key]} {
            utl::error FLW 70 "No antenna area for $key on the net of [$bterm getName]"
        }
        if {[dict exists $gate_area $key]} {
            set gate [expr {$gate + [dict get $gate_area $key]}]
        }
        if {[dict exists $diff_area $key]} {
            set diff [expr {$diff + [dict get $diff_area $key]}]
        }
    }
    if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
        utl::error FLW 71 "Input [$bterm getName] reaches no gate"
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diff == 0.0} {
        utl::error FLW 72 "Output [$bterm getName] has no driver"
    }
    dict set pin_areas [$bterm getName] [list $gate $diff]
}

# ABSTRACT WITH ANTENNA AREAS
# write_abstract_lef gives no antenna figures, so they go in after each signal pin's USE line.
set stream [open $results_dir/szeged_rect.lef]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set pin ""
set annotated 0
foreach line $lines {
    lappend output $line
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^    USE SIGNAL ;$} $line]} {
        if {![dict exists $pin_areas $pin]} {
            utl::error FLW 73 "LEF pin $pin is not a signal port of the block"
        }
        lassign [dict get $pin_areas $pin] gate diff
        if {$diff > 0.0} {
            lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
        if {$gate > 0.0} {
            lappend output "    ANTENNAMODEL OXIDE1 ;"
            lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        incr annotated
        set pin ""
    }
}
if {$annotated != [dict size $pin_areas]} {
    utl::error FLW 74 "Antenna areas went into $annotated LEF pins of [dict size $pin_areas] signal ports"
}
set stream [open $handoff_dir/szeged_rect.lef w]
puts -nonewline $stream [join $output "\n"]
close $stream

file mkdir build/handoff_work
set stream [open build/handoff_work/antenna.rpt w]
puts $stream [format "%-20s %10s %10s" pin gate_um2 diff_um2]
dict for {pin areas} $pin_areas {
    puts $stream [format "%-20s %10.4f %10.4f" $pin {*}$areas]
}
close $stream
utl::report "Antenna areas written for $annotated signal pins"
