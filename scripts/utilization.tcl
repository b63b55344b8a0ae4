# Utilization of a level's database

proc fail {message} {
  puts "utilization: FAIL, $message"
  exit 1
}

# Take the database and the limit in percent
foreach variable {DATABASE MAX_UTILIZATION} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set (DATABASE=build/fce_channel/10_final.odb MAX_UTILIZATION=52)"
  }
}
set database $::env(DATABASE)
set limit $::env(MAX_UTILIZATION)
if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
  fail "MAX_UTILIZATION must be a percentage, not '$limit'"
}
if {![file exists $database]} {
  fail "database $database is missing"
}

puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the placed area by kind of master. Filler and decap cells (LEF class CORE SPACER) count only in the figure with
# fill, and the limit holds the figure without it.
foreach kind {cell macro fill unplaced} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![$inst isPlaced]} {
    set kind unplaced
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cell
  }
  set area($kind) [expr {$area($kind) + $inst_area}]
  incr count($kind)
}
if {$count(unplaced) > 0} {
  fail "$count(unplaced) instances are not placed, so $database has no utilization yet"
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
  fail "$database has no core area"
}
set without_fill [expr {100.0 * ($area(cell) + $area(macro)) / $core_area}]
set with_fill [expr {100.0 * ($area(cell) + $area(macro) + $area(fill)) / $core_area}]

puts [format "utilization: core %.1f x %.1f um = %.0f um2" [expr {double([$core dx]) / $units}] \
  [expr {double([$core dy]) / $units}] $core_area]
puts [format "utilization: %6d cells   %10.0f um2" $count(cell) $area(cell)]
puts [format "utilization: %6d macros  %10.0f um2" $count(macro) $area(macro)]
puts [format "utilization: %6d fill    %10.0f um2" $count(fill) $area(fill)]
puts [format "utilization: [$block getName] %.2f%% without fill, %.2f%% with fill, limit %.2f%%" $without_fill $with_fill $limit]
if {$without_fill > $limit} {
  fail [format "%.2f%% is above the limit of %.2f%%" $without_fill $limit]
}
puts [format "utilization: PASS, %.2f%% <= %.2f%%" $without_fill $limit]
