# ----------------------------------------------------------------------------
# macro_placement.tcl : SRAM placement by region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# ============================================================================
# SRAMs by master and instance name
# ============================================================================

# Instances of one master whose name holds the keyword, as a dict from the
# one index in the name to the instance.
proc find_macros {master_name keyword} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        if {[string first $keyword $name] < 0} continue
        set numbers [regexp -all -inline {[0-9]+} $name]
        if {[llength $numbers] != 1} {
            error "macro_placement: no single index in $name"
        }
        dict set found [lindex $numbers 0] $inst
    }
    return $found
}

set wide_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow_master RM_IHPSG13_1P_512x16_c2_bm_bist

set sample_buffers   [find_macros $wide_master sample_buffer]
set residual_buffers [find_macros $wide_master residual_buffer]
set symbol_memories  [find_macros $narrow_master symbol_memory]

if {[lsort -integer [dict keys $sample_buffers]] ne {0 1}
    || [lsort -integer [dict keys $residual_buffers]] ne {0 1}} {
    error "macro_placement: expected sample and residual buffers 0 and 1"
}
set engine_count [dict size $symbol_memories]
set engines {}
for {set index 0} {$index < $engine_count} {incr index} { lappend engines $index }
if {$engine_count < 1 || [lsort -integer [dict keys $symbol_memories]] ne $engines} {
    error "macro_placement: symbol memories [dict keys $symbol_memories] are not numbered from 0"
}

set wide   [[ord::get_db] findMaster $wide_master]
set narrow [[ord::get_db] findMaster $narrow_master]
set wide_width    [expr {double([$wide getWidth]) / $dbu}]
set macro_height  [expr {double([$wide getHeight]) / $dbu}]
set narrow_width  [expr {double([$narrow getWidth]) / $dbu}]

# ============================================================================
# Regions
# ============================================================================

set column_x0 [expr {$core_x0 + $::env(WEST_LOGIC_WIDTH)}]
set column_x1 [expr {$column_x0 + $::env(MEMORY_COLUMN_WIDTH)}]
set slices_x1 [expr {$column_x1 + $engine_count * $::env(ENGINE_SLICE_WIDTH)}]
if {$slices_x1 >= $core_x1} {
    error "macro_placement: $engine_count engine slices leave no room for the output formatter"
}
puts [format "Regions: west logic to %.2f, memory column to %.2f, %d engine slices to %.2f, formatter to %.2f um" \
    $column_x0 $column_x1 $engine_count $slices_x1 $core_x1]

# Lower left corners go on the site grid in x.
proc on_site_grid {x origin step} {
    expr {$origin + round(($x - $origin) / $step) * $step}
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Memory column
# ============================================================================

# From north to south: sample_buffer[0] with its pins south, channel A,
# sample_buffer[1] with its pins north, a gap of two halos, residual_buffer[0]
# with its pins south, channel B and residual_buffer[1] with its pins north.
# All pins of these masters lie on the bottom edge, so MX turns them north.
set column_height [expr {$core_y1 - $core_y0}]
set gap           $::env(MEMORY_COLUMN_GAP)
set channel       [expr {($column_height - 4 * $macro_height - $gap) / 2.0}]
puts [format "Memory column: channels A and B %.2f um, gap %.2f um" $channel $gap]

set column_macro_x [on_site_grid [expr {($column_x0 + $column_x1 - $wide_width) / 2.0}] $core_x0 $site_width]
set sample_0_y     [expr {$core_y1 - $macro_height}]
set sample_1_y     [expr {$sample_0_y - $channel - $macro_height}]
set residual_0_y   [expr {$sample_1_y - $gap - $macro_height}]
set residual_1_y   $core_y0

place_sram [dict get $sample_buffers 0]   $column_macro_x $sample_0_y   R0
place_sram [dict get $sample_buffers 1]   $column_macro_x $sample_1_y   MX
place_sram [dict get $residual_buffers 0] $column_macro_x $residual_0_y R0
place_sram [dict get $residual_buffers 1] $column_macro_x $residual_1_y MX

# The channels carry the sample and residual buses besides the buffers' own
# registers, so placement may fill their rows only partly.
set channel_density $::env(MEMORY_CHANNEL_DENSITY)
create_blockage -max_density $channel_density \
    -region [list $column_x0 [expr {$sample_1_y + $macro_height}] $column_x1 $sample_0_y]
create_blockage -max_density $channel_density \
    -region [list $column_x0 [expr {$residual_1_y + $macro_height}] $column_x1 $residual_0_y]

# ============================================================================
# Engine slices
# ============================================================================

# Each symbol memory sits at the south edge of its slice, centred, with its
# pins turned north towards the slice's logic.
dict for {index inst} $symbol_memories {
    set slice_x0 [expr {$column_x1 + $index * $::env(ENGINE_SLICE_WIDTH)}]
    set x [on_site_grid [expr {$slice_x0 + ($::env(ENGINE_SLICE_WIDTH) - $narrow_width) / 2.0}] $core_x0 $site_width]
    place_sram $inst $x $core_y0 MX
}

# ============================================================================
# Check
# ============================================================================

foreach inst [concat [dict values $sample_buffers] [dict values $residual_buffers] [dict values $symbol_memories]] {
    set box [$inst getBBox]
    puts [format "%-40s %-3s at %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro_placement: [$inst getName] lies outside the core"
    }
}
