# PICTURES

# Drawn straight from the database into a PNG, so that any reader of the stage's DEF can make them.
# Each unit gets its own colour, blocks are dark grey and the remaining cells light grey.
proc open_picture {level stage {extra_lefs {}}} {
  read_lefs $extra_lefs
  read_def [build_dir $level]/$stage.def
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc save_picture {level png colours {area {}}} {
  set block [ord::get_db_block]
  if {$area eq {}} {
    set die [$block getDieArea]
    set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  }
  lassign $area area_lx area_ly area_ux area_uy
  set width 1000
  set scale [expr {$width / ($area_ux - $area_lx)}]
  set height [expr {int(ceil(($area_uy - $area_ly) * $scale))}]
  set rows [lrepeat $height [string repeat [binary format c3 {0 0 0}] $width]]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fillers would cover every free site in a routed layout.
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set rgb {150 150 150}
    if {[$master isBlock]} {
      set rgb {70 70 70}
    } else {
      foreach {pattern colour} $colours {
        if {[string match $pattern $name]} {
          set rgb $colour
          break
        }
      }
    }
    set box [$inst getBBox]
    set x1 [expr {max(0, int(([microns [$box xMin]] - $area_lx) * $scale))}]
    set x2 [expr {min($width - 1, int(([microns [$box xMax]] - $area_lx) * $scale))}]
    set y1 [expr {max(0, int(([microns [$box yMin]] - $area_ly) * $scale))}]
    set y2 [expr {min($height - 1, int(([microns [$box yMax]] - $area_ly) * $scale))}]
    if {$x1 > $x2 || $y1 > $y2} {
      continue
    }
    # Cells are drawn one pixel short on the right, so that neighbours stay apart.
    set span [string repeat [binary format c3 $rgb] [expr {max(1, $x2 - $x1)}]]
    for {set y $y1} {$y <= $y2} {incr y} {
      set row [expr {$height - 1 - $y}]
      lset rows $row [string replace [lindex $rows $row] [expr {3 * $x1}] \
        [expr {3 * $x1 + [string length $span] - 1}] $span]
    }
  }

  set data ""
  foreach row $rows {
    append data \x00 $row
  }
  set channel [open [build_dir $level]/$png wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  puts -nonewline $channel [png_chunk IHDR [binary format IIc5 $width $height {8 2 0 0 0}]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $data]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
  puts "wrote [build_dir $level]/$png"
}
