# Verona-LLRF pin halos at the clock tree
# The macros' clock pins lie on their pin edges. With the halos hard, the
# tree builder pushes the leaf buffers of those pins across the macros, out
# of the legalizer's reach, so the halos are made soft before the tree is
# built and stay soft for the repair buffers. Slivers stay hard.
set block [ord::get_db_block]
set depth [expr {40 * [$block getDbUnitsPerMicron]}]
set count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] >= $depth && [$box getDY] >= $depth} {
    $blockage setSoft
    incr count
  }
}
puts "halos: $count pin halos made soft"
