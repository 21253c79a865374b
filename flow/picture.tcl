set build $::env(FLOW_BUILD)
read_db $build/3_4_place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width 1200
set scale [expr {double([$die dx]) / $width}]
set height [expr {int(ceil([$die dy] / $scale))}]

# cell area per pixel, the tracker's apart, and the macros as solid
set cells [lrepeat [expr {$width * $height}] 0.0]
set tracker $cells
set macro [lrepeat [expr {$width * $height}] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set y [expr {int(([$box yMin] - [$die yMin]) / $scale)}]} {$y < int(([$box yMax] - [$die yMin]) / $scale)} {incr y} {
      for {set x [expr {int(([$box xMin] - [$die xMin]) / $scale)}]} {$x < int(([$box xMax] - [$die xMin]) / $scale)} {incr x} {
        lset macro [expr {$y * $width + $x}] 1
      }
    }
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} continue
  set x [expr {min($width - 1, int((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $scale))}]
  set y [expr {min($height - 1, int((([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $scale))}]
  set index [expr {$y * $width + $x}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
  if {[regexp {(^|[./])u_tracker[./]} [$inst getName]]} {
    lset tracker $index [expr {[lindex $tracker $index] + $area}]
  } else {
    lset cells $index [expr {[lindex $cells $index] + $area}]
  }
}

# rows from the top, white to blue by cell density, red for the tracker
set rows ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  append rows [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    set index [expr {$y * $width + $x}]
    if {[lindex $macro $index]} {
      append rows [binary format c3 {150 150 150}]
      continue
    }
    set own [expr {min(1.0, [lindex $tracker $index] / 0.7)}]
    set other [expr {min(1.0, [lindex $cells $index] / 0.7)}]
    set red [expr {int(255 - 215 * $other)}]
    set green [expr {int(255 - 200 * max($own, $other))}]
    set blue [expr {int(255 - 215 * $own)}]
    append rows [binary format c3 [list $red $green $blue]]
  }
}

proc chunk {kind data} {
  set body $kind$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows 9]]
append png [chunk IEND ""]
set file [open $build/placed.png wb]
puts -nonewline $file $png
close $file
puts "$build/placed.png: $width x $height"
