# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan targets
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set placed    [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$stage_dir/4_place.odb"}]
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bilene_bsr"}]

source [file dirname [info script]]/../flow/levels/$level.tcl

read_db $placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
set opened   0

# Misses that stand open in the pending list, a row each under the key
# LEVEL.floorplan.ITEM. A listed item that passes fails, so that its row goes.
set listed {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp "^${level}\\.floorplan\\.(\\S+)\\s" $line -> item]} {
            lappend listed $item
        }
    }
    close $channel
}

proc verdict {item ok detail} {
    global failures opened listed
    set open [expr {$item in $listed}]
    if {$ok && !$open} {
        puts "PASS $item: $detail"
    } elseif {$ok} {
        puts "FAIL $item: listed in the pending list, but passes: $detail"
        incr failures
    } elseif {$open} {
        puts "OPEN $item: $detail"
        incr opened
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc pin_edge {inst} {
    # Which side of its macro the signal pins lie on, from their placed shapes
    set box [$inst getBBox]
    set x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set shape [$iterm getBBox]
        set x [expr {$x + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    return [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc pin_y {inst name} {
    set shape [[$inst findITerm $name] getBBox]
    return [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

# The starting utilization is the synthesized netlist's, so each scan flop
# of the floorplan counts at the area of the plain flop that it replaced
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $stage_dir/2_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [$start_db findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
verdict utilization [expr {abs($utilization - 56.0) <= 1.0}] [format "%.1f %% at the floorplan, target 56 %%" $utilization]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - 1.5) <= 0.01}] \
    [format "core %.3f x %.3f um, aspect %.3f, target 3:2" [um [$core dx]] [um [$core dy]] $aspect]

set outline_same [expr {[$start_core dx] == [$core dx] && [$start_core dy] == [$core dy]}]
verdict outline_kept $outline_same "placement keeps the floorplan's core"

set outline_set [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu) &&
                       [$core xMin] - [$die xMin] == round($core_margin * $dbu) &&
                       [$core yMin] - [$die yMin] == round($core_margin * $dbu)}]
verdict outline_level $outline_set [format "core %.3f x %.3f um with a %.3f um margin, %s sets %.3f x %.3f um and %.3f um" \
    [um [$core dx]] [um [$core dy]] [um [expr {[$core xMin] - [$die xMin]}]] $level $core_width $core_height $core_margin]

# ============================================================================
# Threshold voltage mix and final utilization
# ============================================================================

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f %% of %d cells are SLVT, at most 32 %%" $slvt_share $cells]
puts [format "NOTE utilization: %.1f %% of the core with %d cells and the macros" \
          [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}] $cells]

# ============================================================================
# Macros
# ============================================================================

set macros {}
set banks  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {$master eq "fakeram_256x64" &&
        [regexp {g_(?:buffer|pair)\\?\[(\d+)\\?\][./]u_bank([01])} [$inst getName] -> buffer bank]} {
        dict set banks $buffer $bank $inst
    }
}
verdict macro_count [expr {[llength $macros] == 22 && [dict size $banks] == 8}] \
    "[llength $macros] macros, [dict size $banks] payload buffers"

# Each pair faces its shared channel, and read data faces the band
set bad {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
dict for {buffer pair} $banks {
    if {[dict size $pair] != 2} {
        lappend bad "buffer $buffer lacks a bank"
        continue
    }
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
        lappend bad "buffer $buffer pins do not face its channel"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 10.0 || $channel > 14.0} {
        lappend bad [format "buffer %d channel %.2f um" $buffer $channel]
    }
    foreach inst [list $west $east] {
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set south [expr {$centre < $core_middle}]
        if {$south != ($buffer < 4)} {
            lappend bad "buffer $buffer is in the wrong row"
        }
        set read [pin_y $inst {rd_out[0]}]
        if {($south && $read < $centre) || (!$south && $read > $centre)} {
            lappend bad "[$inst getName] read data faces away from the band"
        }
    }
}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set expected [dict get {fakeram7_64x256 west fakeregfile_64x64 west fakeram7_64x28 east fakeram_32x46 east fakeram_256x64 -} $master]
    if {$expected ne "-" && [pin_edge $inst] ne $expected} {
        lappend bad "[$inst getName] pins face [pin_edge $inst], not $expected"
    }
}
verdict orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "pairs face their channels, read data faces the band"}]

# ============================================================================
# Keep-outs
# ============================================================================

# No standard cell within a micron of a macro, and soft blockages at the
# eight channel mouths
set keepout [expr {round(1.0 * $dbu)}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $keepout + 1}] [expr {[$box yMin] - $keepout + 1}] \
                        [expr {[$box xMax] + $keepout - 1}] [expr {[$box yMax] + $keepout - 1}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep $boxes {
        lassign $keep x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepout [expr {![llength $intruders]}] \
    "[llength $intruders] cells within 1 um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
verdict channel_mouths [expr {$soft >= 8}] "$soft soft blockages"

# ============================================================================
# Pins
# ============================================================================

proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set bad {}
set die_width [$die dx]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set edge [edge_of $bterm]
    switch -glob -- $name {
        s_axis_* { set expected west }
        m_axis_* { set expected east }
        default  { set expected south }
    }
    if {$edge ne $expected} {
        lappend bad "$name on the $edge edge"
    }
    if {$name in {clk_core clk_egress}} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        if {$x < $die_width / 3.0 || $x > 2.0 * $die_width / 3.0} {
            lappend bad "$name outside the middle third of the south edge"
        }
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
        lappend bad "$name on [$layer getName]"
    }
}
verdict pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "ingress west, egress east, clocks and scan south"}]

# ============================================================================
# Routing layers
# ============================================================================

# Signals stop at M7, and M8 and M9 carry only the supplies
set bad {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[[$wire getTechLayer] getRoutingLevel] > 7} {
                lappend bad [$net getName]
            }
        }
    }
}
set layers_set 1
foreach stage {place cts repair scan_hold global_route detail_route eco} {
    set settings [read [open [file dirname [info script]]/../flow/$stage.tcl]]
    if {![regexp {set_routing_layers -signal M\d-M7 -clock M\d-M7} $settings]} {
        set layers_set 0
    }
}
# Each routed signal wire is decoded path by path; a via's layer is the
# lower or upper layer of the cut, and every one must be M7 or below
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend bad [$net getName]
        }
    }
}
verdict routing_layers [expr {![llength $bad] && $layers_set}] \
    [expr {[llength $bad] ? "signal shapes above M7: [lrange [lsort -unique $bad] 0 4]" : ($layers_set ? "signals and clocks on M7 at most" : "the flow does not stop routing at M7")}]

# ============================================================================
# Engines
# ============================================================================

# Where the level spreads its engines, each engine's registers lie on
# average within its slot of the band between the first and the last
# channel mouth, engine 0 at the west, and inside the band
if {$engine_guides} {
    set mouths {}
    dict for {buffer pair} $banks {
        if {[dict size $pair] == 2} {
            set west [[dict get $pair 0] getBBox]
            set east [[dict get $pair 1] getBBox]
            lappend mouths [format %.3f [um [expr {([$west xMax] + [$east xMin]) / 2.0}]]]
        }
    }
    set mouths [lsort -real -unique $mouths]
    set band_y0 [um [$core yMin]]
    set band_y1 [um [$core yMax]]
    dict for {buffer pair} $banks {
        dict for {bank inst} $pair {
            set box [$inst getBBox]
            if {$buffer < 4} {
                set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
            } else {
                set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
            }
        }
    }
    set sums {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_engine\\?\[(\d+)\\?\]\.} [$inst getName] -> engine] &&
            [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lassign [expr {[dict exists $sums $engine] ? [dict get $sums $engine] : {0 0.0 0.0}}] count sum_x sum_y
            dict set sums $engine [list [incr count] [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
                                       [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set bad {}
    set places {}
    if {[llength $mouths] != 4 || [dict size $sums] != $engine_count} {
        lappend bad "[dict size $sums] engines and [llength $mouths] channel mouths, $engine_count and 4 expected"
    } else {
        set span_x0 [lindex $mouths 0]
        set slot [expr {([lindex $mouths end] - $span_x0) / $engine_count}]
        for {set engine 0} {$engine < $engine_count} {incr engine} {
            lassign [dict get $sums $engine] count sum_x sum_y
            set x [um [expr {$sum_x / $count}]]
            set y [um [expr {$sum_y / $count}]]
            set x0 [expr {$span_x0 + $engine * $slot}]
            set x1 [expr {$x0 + $slot}]
            lappend places [format "%d at (%.1f, %.1f)" $engine $x $y]
            if {$x < $x0 || $x > $x1 || $y < $band_y0 || $y > $band_y1} {
                lappend bad [format "engine %d registers centred at (%.1f, %.1f) um, outside its slot %.1f to %.1f um of the band %.1f to %.1f um" \
                                 $engine $x $y $x0 $x1 $band_y0 $band_y1]
            }
        }
    }
    verdict engines [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : \
        "each engine's registers centred in its slot between the channel mouths: [join $places {, }]"}]
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced from its scan_in port through buffers, inverters and
# lockup latches to the SI pins and on to its scan_out port
proc chain_next {net} {
    set found {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $found $ports]
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {A CLK} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set bad {}
set on_chain 0
set lockups 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] is not connected"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set last_root ""
    set ended ""
    for {set step 0} {$step <= $scan_flops + 32} {incr step} {
        lassign [chain_next $net] found ports
        if {[llength $found] + [llength $ports] != 1} {
            lappend bad "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {[llength $ports]} {
            set ended [lindex $ports 0]
            break
        }
        set inst [lindex $found 0]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            incr lockups
            set latch_root [clock_root $inst]
            if {$latch_root ne $last_root} {
                lappend bad "lockup [$inst getName] on $latch_root after a $last_root flop"
            }
            set net [[$inst findITerm Q] getNet]
            set last_root "lockup:$last_root"
            continue
        }
        set root [clock_root $inst]
        if {$last_root ne "" && ![string match lockup:* $last_root] && $root ne $last_root} {
            lappend bad "chain $chain passes from $last_root to $root at [$inst getName] without a lockup latch"
        }
        incr length
        incr on_chain
        set last $inst
        set last_root $root
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend bad "chain $chain ends at '$ended'"
    }
    if {$last ne "" && [string match *sync_meta* [$last getName]]} {
        lappend bad "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend bad "chain lengths $shortest to $longest"
}
if {$on_chain != $scan_flops} {
    lappend bad "$on_chain of $scan_flops scan flops are on the chains"
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] &&
        ![string match *reset_sync.* [$inst getName]]} {
        lappend bad "[$inst getName] is a flop without scan"
    }
}
verdict chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
    "16 chains of $shortest to $longest flops, every scan flop on one, $lockups lockup latches"}]

# ============================================================================
# Synchronizer pairs
# ============================================================================

# Each bsr_sync first stage (sync_meta) stands beside its second stage (q),
# in the capturing domain, so that the pair shares a clock leaf and the wire
# that the metastable state crosses is short. Two flops abutting in one row
# or in the next stand under 5 um apart.
set seconds {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*_sync)\.q(.*)\$_} [$inst getName] -> base bits]} {
        dict set seconds $base,$bits $inst
    }
}
set bad {}
set pairs 0
set widest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^(.*_sync)\.sync_meta(.*)\$_} [$inst getName] -> base bits]} {
        continue
    }
    if {![dict exists $seconds $base,$bits]} {
        lappend bad "[$inst getName] has no second stage"
        continue
    }
    set a [$inst getBBox]
    set b [[dict get $seconds $base,$bits] getBBox]
    set apart [um [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
    set widest [expr {max($widest, $apart)}]
    if {$apart > 5.0} {
        lappend bad [format "%s %.1f um from its second stage" [$inst getName] $apart]
    }
    incr pairs
}
if {$pairs == 0} {
    lappend bad "no synchronizer first stage found"
}
verdict synchronizers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
    [format "%d pairs, each first stage at most %.1f um from its second" $pairs $widest]}]

# ============================================================================
# Bump plan
# ============================================================================

# Sign-off's feed points lie on the bump plan of this die (Bilene-BSR Design
# Specification, section 7): 16 um pads of each rail on a 50 um pitch, a VDD
# column 8 um inside the east edge, the VSS rows centred in the die's height,
# and each rail's pads 25 um off the other's. Every row of pads that lies
# wholly on the die feeds at least one strap.
set bumps_file [expr {[info exists ::env(BUMPS_FILE)] ? $::env(BUMPS_FILE) : \
                      "[file dirname [info script]]/../signoff/$level.bumps.toml"}]
set width  [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set pitch  50.0
set half   8.0

set vss_rows {}
set count [expr {int(floor(($height - 2 * $half) / $pitch)) + 1}]
for {set row 0} {$row < $count} {incr row} {
    lappend vss_rows [expr {($height - ($count - 1) * $pitch) / 2.0 + $row * $pitch}]
}
set vdd_columns {}
for {set x [expr {$width - $half}]} {$x >= $half} {set x [expr {$x - $pitch}]} {
    lappend vdd_columns $x
}
proc shifted {values lower upper} {
    # Grid lines 25 um off the given ones that keep a whole pad on the die
    set out {}
    foreach value $values {
        foreach other [list [expr {$value - 25.0}] [expr {$value + 25.0}]] {
            if {$other >= $lower && $other <= $upper && [lsearch -real $out $other] < 0} {
                lappend out $other
            }
        }
    }
    return [lsort -real $out]
}
set plan [dict create \
    VDD [list $vdd_columns [shifted $vss_rows $half [expr {$height - $half}]]] \
    VSS [list [shifted $vdd_columns $half [expr {$width - $half}]] $vss_rows]]

set bad {}
set points [dict create VDD {} VSS {}]
if {![file exists $bumps_file]} {
    lappend bad "no feed point file $bumps_file"
} else {
    set channel [open $bumps_file]
    set net ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
            continue
        }
        if {[regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
            if {![dict exists $points $net]} {
                lappend bad "feed point of unknown net '$net'"
                continue
            }
            dict lappend points $net [list $x $y]
        }
    }
    close $channel
}
dict for {net grid} $plan {
    lassign $grid columns rows
    set fed {}
    foreach point [dict get $points $net] {
        lassign $point x y
        set row -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            if {abs($y - [lindex $rows $index]) <= 0.005} {
                set row $index
            }
        }
        set column 0
        foreach centre $columns {
            if {abs($x - $centre) <= $half + 0.005} {
                set column 1
            }
        }
        if {$row < 0 || !$column} {
            lappend bad [format "%s feed point (%.3f, %.3f) um lies under no pad of the plan" $net $x $y]
        } elseif {$row ni $fed} {
            lappend fed $row
        }
    }
    if {[llength $fed] != [llength $rows]} {
        lappend bad [format "%s feeds %d of its %d pad rows (rows at %s um)" $net [llength $fed] \
            [llength $rows] [join [lmap row $rows {format %.3f $row}] ", "]]
    }
}
verdict bumps [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : \
    [format "%d VDD and %d VSS feed points on the pads of the %.3f x %.3f um die" \
        [llength [dict get $points VDD]] [llength [dict get $points VSS]] $width $height]}]

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
if {$opened} {
    puts "FLOORPLAN CHECK OPEN ($opened listed in the pending list)"
    exit 0
}
puts "FLOORPLAN CHECK PASS"
