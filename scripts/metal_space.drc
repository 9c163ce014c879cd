# METAL SPACING FLOOR
# Every gap between two shapes of one routing metal, drawn or pin, that is narrower than the
# layer's smallest spacing in the kit's design rules, whatever the length of the two edges. The
# rules of each metal ask for more room between short edges than between long ones, never less,
# so a gap under the smallest spacing breaks every one of them. The whole die is read, in the
# cells' hierarchy, and the markers are written in the die's coordinates.
#
# klayout -b -r scripts/metal_space.drc -rd input=GDS -rd top_cell=CELL -rd report=LYRDB
# The edge length classes of the rules above the floor (M3.S.2 to M3.S.5, say) are not measured.

source($input, $top_cell)
report("metal spacing floor of #{$top_cell}", $report)
deep
threads(($threads || "8").to_i)

# Routing is on datatype 0 and pins on datatype 251, as the platform's KLayout technology writes
# them from the DEF (its routing and pins datatypes); both are read, so that a port's pin shape with
# no drawn metal under it is judged like a wire.
DRAWN = 0
PIN = 251

# name, layer, smallest spacing
FLOOR = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]

FLOOR.each do |name, layer, space|
  metal = input(layer, DRAWN) + input(layer, PIN)
  metal.space(space.nm, euclidian).flatten.output("#{name}.S.floor",
    "#{name}: two edges closer than #{space} nm, of any length")
end
puts "metal spacing floor: #{FLOOR.size} metals checked"
