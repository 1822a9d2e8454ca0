# ============================================================================
# unit_sizes.tcl
# Cells and cell area of each unit
# ============================================================================

yosys -import

set project  [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(UNIT_SIZES_DIR)
set top      bilene_bsr

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A level other than the release gives its design description and defines
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set defines     [expr {[info exists ::env(UNIT_DEFINES)] ? $::env(UNIT_DEFINES) : ""}]

set units {
    bsr_ingress bsr_payload_buffers bsr_dispatch bsr_engine bsr_context
    bsr_sequencer bsr_mover bsr_config bsr_egress_fifo bsr_egress
}

# The derivative has pooled banks in place of the buffers, and the shared
# descriptor entries as a unit of their own
if {"BSR_V2" in $defines} {
    set units [lreplace $units 1 1 bsr_payload_banks bsr_descriptors]
}

# ----------------------------------------------------------------------------
# Liberty, in the flow's order
# ----------------------------------------------------------------------------

# The slow corner with LVT first, as flow/config.mk sets it, and the macros
# that flow/config.mk names
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {[llength $found] != 1} {
            error "unit_sizes: expected one $group $vt SS library, found [llength $found]"
        }
        lappend cell_libraries {*}$found
    }
}

set config [read_text $project/flow/config.mk]
if {![regexp -line {^MACROS\s*=\s*(.+)$} $config -> macros]} {
    error "unit_sizes: no MACROS line in flow/config.mk"
}
if {![regexp -line {ABC_CLOCK_PERIOD_IN_PS\s*=\s*(\d+)} $config -> period]} {
    error "unit_sizes: no ABC_CLOCK_PERIOD_IN_PS in flow/config.mk"
}
set macro_libraries {}
foreach macro $macros {
    lappend macro_libraries $platform/lib/NLDM/$macro.lib
}
set libraries [concat $cell_libraries $macro_libraries]

set lib_args {}
foreach library $libraries {
    lappend lib_args -liberty $library
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libraries

# ----------------------------------------------------------------------------
# RTL as the design description lists it
# ----------------------------------------------------------------------------

# The first files array is the design's, the bench's comes later
set manifest [read_text $project/$design_json]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $manifest -> file_list]} {
    error "unit_sizes: no files list in $design_json"
}
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend sources $project/$name
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach define $defines {
    lappend slang_args -D $define
}
lappend slang_args {*}$sources $platform/yoSys/cells_clkgate_L.v
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args
setattr -unset init

hierarchy -check -top $top
source $project/flow/synth_keep.tcl
opt_clean -purge

# ----------------------------------------------------------------------------
# Unit hierarchy
# ----------------------------------------------------------------------------

# The front end derives one module per instance, named after its path, and
# select patterns would read the brackets of a generate index. Each unit
# module is renamed to its unit, with an index where the unit repeats.
set derived [dict create]
foreach module [tee -q -s result.string select -list-mod *] {
    regsub {\$.*$} $module {} base
    if {$base in $units} {
        dict lappend derived $base $module
    }
}

# UNIT_SIZES_FLAT=1 flattens the units as well, which checks the script's
# total against the flow's flat synthesis
set flat [expr {[info exists ::env(UNIT_SIZES_FLAT)] && $::env(UNIT_SIZES_FLAT)}]

set unit_modules [dict create]
foreach unit $units {
    if {![dict exists $derived $unit]} {
        error "unit_sizes: module $unit not found"
    }
    set modules [lsort -dictionary [dict get $derived $unit]]
    set index 0
    foreach module $modules {
        set name [expr {[llength $modules] == 1 ? $unit : "${unit}_$index"}]
        yosys rename $module $name
        chtype -map $module $name $top
        if {!$flat} {
            setattr -mod -set keep_hierarchy 1 $name
            dict lappend unit_modules $unit $name
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# Synthesis, with the flow's settings
# ----------------------------------------------------------------------------

set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine -noabc {*}$extra_map
synth -top $top -run fine: -noabc {*}$extra_map

chformal -remove
delete t:\$print
opt -purge

techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Port drive and load of the platform, clock period of flow/config.mk
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -q -o $out_dir/unit_sizes_stat.txt stat -top $top {*}$lib_args

# ----------------------------------------------------------------------------
# Cells and area per unit
# ----------------------------------------------------------------------------

# Standard cells are counted and summed by type. Macros are counted apart and
# left out of the cell area, as the flow's stage reports do.
proc count_of {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> count
    return $count
}

proc module_size {module} {
    set cells 0
    set area 0.0
    set macros 0
    foreach type [tee -q -s result.string select -list-mod =A:liberty_cell] {
        set count [count_of $module/t:$type]
        if {$count == 0} {
            continue
        }
        if {[string match fake* $type]} {
            incr macros $count
            continue
        }
        incr cells $count
        set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
    }
    return [list $cells $area $macros]
}

# One row a module, so each engine has its own
set lines {}
lappend lines [format "%-22s %9s %10s %12s %7s" module instances cells "area (um2)" macros]
set total_cells 0
set total_area  0.0
foreach module [concat {*}[dict values $unit_modules] $top] {
    set instances [expr {$module eq $top ? 1 : [count_of $top/t:$module]}]
    lassign [module_size $module] cells area macro_count
    lappend lines [format "%-22s %9d %10d %12.1f %7d" $module $instances $cells $area $macro_count]
    incr total_cells [expr {$instances * $cells}]
    set total_area [expr {$total_area + $instances * $area}]
}
lappend lines [format "%-22s %9s %10d %12.1f" total "" $total_cells $total_area]

set channel [open $out_dir/unit_sizes.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
