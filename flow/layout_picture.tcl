# Box listing of a layout for its picture, drawn by flow/layout_picture.py
source flow/shared.tcl
set database $::env(PICTURE_DB)
set listing_file $::env(PICTURE_BOXES)
read_db $database
set block [ord::get_db_block]

set listing [open $listing_file w]
set die [$block getDieArea]
puts $listing "dbu [$block getDbUnitsPerMicron]"
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Filler cells are left out, because they would cover the whole core.
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $listing "macro $corners [$inst getName] [$master getName]"
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    puts $listing "cell $corners"
  }
}

list_pins $listing
close $listing

if {$macros == 0} {
  error "$database holds no macro"
}
