# ============================================================================
# floorplan.tcl
# Outline, macro rows, pins and taps from the data flow
# ============================================================================

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design

# The outline is sized on the synthesized netlist, before the scan swap
set counts [instance_counts]

source [file dirname [info script]]/scan.tcl
scan_swap
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 10 "no instance of $master_name in the netlist"
    }
    return $found
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# ============================================================================
# Outline
# ============================================================================

# The level's settings fix the outline. The netlist's utilization in it is
# printed, so that a later netlist that strays shows.
set cell_area  [dict get $counts cell_area]
set macro_area [dict get $counts macro_area]

set margin      $core_margin
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "Outline %.3f x %.3f um core, %.3f x %.3f um die, %.1f %% of the core with %d cells and %d macros" \
          $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
          [dict get $counts cells] [dict get $counts macros]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# ============================================================================
# Macros
# ============================================================================

# Every macro has its pins on the west edge in R0, read data lowest.
# MY turns the pins east, MX puts read data on top, R180 does both.
# The pins are short M4 stubs, which the router reaches only on an M4 track
# (0.012 um plus a multiple of 0.048 um). Each macro moves off the nearer
# core edge by less than a pitch to put them on track, and by whole pitches
# more if it then overlaps a macro placed before it.
proc macro_overlaps {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
            [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc place_at {inst x y orient} {
    global dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus PLACED
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
    set pitch  [expr {round(0.048 * $dbu)}]
    set offset [expr {($pin_y - round(0.012 * $dbu)) % $pitch}]
    set core   [[ord::get_db_block] getCoreArea]
    set box    [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set shift [expr {($pitch - $offset) % $pitch}]
        set step  $pitch
    } else {
        set shift [expr {-$offset}]
        set step  [expr {-$pitch}]
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
    while {[macro_overlaps $inst]} {
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation $origin_x [expr {$origin_y + $step}]
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Payload buffers
# ----------------------------------------------------------------------------

# Buffers 0 to 3 form the south row and 4 to 7 the north row, from the west
# edge. Each pair faces a shared pin channel, and both rows keep read data on
# the band side.
lassign [master_size fakeram_256x64] bank_width bank_height
set buffer_pitch    [expr {2 * $bank_width + $payload_channel}]

set channels {}
foreach inst [instances_of fakeram_256x64] {
    if {![regexp {g_(?:buffer|pair)\\?\[(\d+)\\?\][./]u_bank([01])} [$inst getName] -> buffer bank]} {
        utl::error FLW 11 "[$inst getName] is no payload bank"
    }
    set column [expr {$buffer % 4}]
    set x [expr {$core_x0 + $column * $buffer_pitch + $bank * ($bank_width + $payload_channel)}]
    if {$buffer < 4} {
        set y $core_y0
        set orient [expr {$bank == 0 ? "R180" : "MX"}]
    } else {
        set y [expr {$core_y1 - $bank_height}]
        set orient [expr {$bank == 0 ? "MY" : "R0"}]
    }
    place_at $inst $x $y $orient
    if {$bank == 0} {
        set channel_x [expr {$x + $bank_width}]
        lappend channels [list $channel_x $y [expr {$channel_x + $payload_channel}] [expr {$y + $bank_height}]]
    }
}
if {[llength $channels] != 8} {
    utl::error FLW 12 "expected 8 payload buffers of two banks, found [llength $channels] bank 0s"
}
set row_end   [expr {$core_x0 + 4 * $buffer_pitch}]
# The band lies between the rows as placed, after the snap to track
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [instances_of fakeram_256x64] {
    set box [$inst getBBox]
    if {[$box yMin] < ($core_y0 + $core_y1) / 2 * $dbu} {
        set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
    } else {
        set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
    }
}

# ----------------------------------------------------------------------------
# Egress FIFO, south-east corner
# ----------------------------------------------------------------------------

# Three slices in a row against the east edge, each with a pin channel on
# its west side
lassign [master_size fakeregfile_64x64] slice_width slice_height
set slices [lsort -command {apply {{a b} {
    regexp {g_slice\\?\[(\d+)} [$a getName] -> i
    regexp {g_slice\\?\[(\d+)} [$b getName] -> j
    expr {$i - $j}
}}} [instances_of fakeregfile_64x64]]
set fifo_x0 [expr {$core_x1 - [llength $slices] * ($slice_width + $fifo_channel)}]
if {$fifo_x0 < $row_end} {
    utl::error FLW 13 [format "the FIFO row needs %.1f um east of the south row, the core leaves %.1f" \
                           [expr {$core_x1 - $fifo_x0}] [expr {$core_x1 - $row_end}]]
}
set index 0
foreach inst $slices {
    set x [expr {$fifo_x0 + $index * ($slice_width + $fifo_channel) + $fifo_channel}]
    place_at $inst $x $core_y0 R0
    incr index
}
set fifo_y1 [expr {$core_y0 + $slice_height}]

# ----------------------------------------------------------------------------
# Template store, band's east end
# ----------------------------------------------------------------------------

lassign [master_size fakeram7_64x256] template_width template_height
set template [instances_of fakeram7_64x256]
set template_x [expr {$core_x1 - $template_width}]
set template_y [expr {$band_y1 - $template_height}]
if {$template_y < $fifo_y1 || $template_x < $row_end} {
    utl::error FLW 14 "the template store does not fit the band's east end"
}
place_at $template $template_x $template_y R0

# ----------------------------------------------------------------------------
# Subpicture map and descriptor queue, band's west end
# ----------------------------------------------------------------------------

lassign [master_size fakeram7_64x28] map_width map_height
lassign [master_size fakeram_32x46] queue_width queue_height
place_at [instances_of fakeram7_64x28] $core_x0 [expr {$band_y1 - $map_height}] MY
place_at [instances_of fakeram_32x46] $core_x0 $band_y0 MY

# ============================================================================
# Keep-outs
# ============================================================================

# Soft blockages over each payload channel and its mouth keep global
# placement out, so the read buses can escape. Buffers added by repair may
# still be legalized there.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$y0 < $band_y0} {
        set y1 [expr {$y1 + $mouth_depth}]
    } else {
        set y0 [expr {$y0 - $mouth_depth}]
    }
    set blockage [odb::dbBlockage_create $block \
                      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Ingress between the map and the queue, egress between the FIFO and the
# template store, where M4 is free of macros
set west_y0 [expr {$band_y0 + $queue_height + 1.0}]
set west_y1 [expr {$band_y1 - $map_height - 1.0}]
set east_y0 [expr {$fifo_y1 + 1.0}]
set east_y1 [expr {$template_y - 1.0}]

# Clocks and resets come up through the payload channel nearest the middle
# of the south edge. Scan takes the rest of that edge.
set middle [expr {($core_x0 + $core_x1) / 2}]
set nearest ""
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$y0 > $band_y0} {
        continue
    }
    set distance [expr {abs(($x0 + $x1) / 2 - $middle)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set clock_x0 $x0
        set clock_x1 $x1
    }
}

set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_y0 $west_y1] \
    -pin_names [port_names s_axis_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_y0 $east_y1] \
    -pin_names [port_names m_axis_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $clock_x0 $clock_x1] \
    -pin_names [port_names {clk_core clk_egress rst_core_n rst_egress_n scan_en}]

# Each chain is stitched up and down one sixteenth of the core, so its
# scan_in and scan_out pins sit together under the middle of that strip
set scan_slot [expr {$core_width / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
    set middle_x [expr {$core_x0 + ($chain + 0.5) * $scan_slot}]
    if {$middle_x > $clock_x0 - 3.0 && $middle_x < $clock_x1 + 3.0} {
        set middle_x [expr {$middle_x < ($clock_x0 + $clock_x1) / 2 ? $clock_x0 - 3.0 : $clock_x1 + 3.0}]
    }
    foreach {port offset} {scan_in -1.5 scan_out 1.5} {
        set track_x [expr {0.012 + 0.048 * round(($middle_x + $offset - 0.012) / 0.048)}]
        place_pin -pin_name "$port\[$chain\]" -layer M5 -location [list $track_x 0.042] \
            -pin_size {0.024 0.084}
    }
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.144

# ============================================================================
# Rows and taps
# ============================================================================

source [file dirname [info script]]/tapcell.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Engine guides
# ============================================================================

# Every bank pair is reached by ingress, the header fetch and the mover, so
# the engines are spread along the band between the first and the last
# channel mouth, engine 0 at the west. Synthesis is flat and names only the
# registers, so an engine's own logic is taken as the gates in the fan-in of
# its registers and of nothing else. Each engine's registers and own logic
# form a group whose region, sized for them at engine_density, is centred in
# the engine's slot and leaves a strip along each macro row to the bank
# muxes. The placement stage holds each group in its region through global
# placement and then removes the regions.
proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc engine_members {block engine_count} {
    set rest $engine_count
    set starts [dict create]
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {![is_register [$inst getMaster]]} {
            continue
        }
        set owner $rest
        if {[regexp {^g_engine\\?\[(\d+)\\?\]\.} [$inst getName] -> engine]} {
            set owner $engine
            dict lappend registers $engine $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend starts $owner [$iterm getNet]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict lappend starts $rest [$bterm getNet]
        }
    }

    # Owners of each gate, as a bit mask, from a walk back from each owner's
    # register inputs to the registers, macros and ports before them
    array set owners {}
    array set gates {}
    dict for {owner nets} $starts {
        set bit [expr {1 << $owner}]
        array unset seen
        for {set i 0} {$i < [llength $nets]} {incr i} {
            set net [lindex $nets $i]
            if {$net eq "NULL" || [info exists seen($net)]} {
                continue
            }
            set seen($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[is_register [$driver getMaster]]} {
                    continue
                }
                set id [$driver getId]
                if {[info exists owners($id)]} {
                    if {$owners($id) & $bit} {
                        continue
                    }
                    set owners($id) [expr {$owners($id) | $bit}]
                } else {
                    set owners($id) $bit
                    set gates($id) $driver
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }

    set members $registers
    foreach id [array names owners] {
        for {set engine 0} {$engine < $engine_count} {incr engine} {
            if {$owners($id) == (1 << $engine)} {
                dict lappend members $engine $gates($id)
            }
        }
    }
    return [list $registers $members]
}

if {$engine_guides} {
    set mouths {}
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        lappend mouths [format %.3f [expr {($x0 + $x1) / 2}]]
    }
    set mouths [lsort -real -unique $mouths]
    set span_x0 [lindex $mouths 0]
    set slot [expr {([lindex $mouths end] - $span_x0) / $engine_count}]
    set guide_y0 [expr {$band_y0 + $engine_inset}]
    set guide_y1 [expr {$band_y1 - $engine_inset}]

    lassign [engine_members $block $engine_count] registers members
    if {[dict size $registers] != $engine_count} {
        utl::error FLW 15 "expected registers of $engine_count engines, found [dict size $registers]"
    }

    for {set engine 0} {$engine < $engine_count} {incr engine} {
        set area 0.0
        foreach inst [dict get $members $engine] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set width [expr {min($slot, $area / $engine_density / ($guide_y1 - $guide_y0))}]
        set middle [expr {$span_x0 + ($engine + 0.5) * $slot}]
        set x0 [expr {$middle - $width / 2}]
        set x1 [expr {$middle + $width / 2}]

        set region [odb::dbRegion_create $block engine_$engine]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($guide_y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($guide_y1 * $dbu)}]
        set group [odb::dbGroup_create $region engine_$engine]
        foreach inst [dict get $members $engine] {
            $group addInst $inst
        }
        puts [format "Engine %d: %d registers and %d gates, %.1f um2, in %.1f to %.1f um by %.1f to %.1f um" \
                  $engine [llength [dict get $registers $engine]] \
                  [expr {[llength [dict get $members $engine]] - [llength [dict get $registers $engine]]}] \
                  $area $x0 $x1 $guide_y0 $guide_y1]
    }
}

write_stage_report 2_floorplan
write_db $stage_dir/2_floorplan.odb
