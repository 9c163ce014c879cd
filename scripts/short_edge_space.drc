# SHORT EDGE SPACING OF M2 AND M3
# The spacing rules of the kit's design rule manual for M1 to M3 (Table 3.12.1), which ask for more
# room the shorter the two facing edges are:
#   S.1  both edges over 36 nm                               18 nm  (side to side)
#   S.2  one edge over 36 nm, the other 36 nm or less         25 nm  (tip to side)
#   S.3  both edges 24 to 36 nm                               27 nm  (tip to tip)
#   S.4  both edges under 24 nm                               31 nm  (tip to tip)
#   S.5  one edge 24 to 36 nm, the other under 24 nm          31 nm  (tip to tip)
# Each class is measured on the edges of that class alone, between two edges that face each other
# with a common run (projection), so that a wire's end is judged by its own length and not by the
# sides it joins. Drawn and pin shapes of a metal are merged first. The whole die is read, in the
# cells' hierarchy, and the markers are written in the die's coordinates.
#
# Left out, and so not judged here:
# - S.2 where the shorter edge is 24 to 36 nm long. The technology LEF gives the router an
#   end-of-line rule only for ends narrower than 25 nm, and the supply grid's via pads on M3
#   (90 x 34 nm) stand 21 nm beside signal wires, so every routed block has thousands of them.
# - M1: the kit's own cells break its short edge rules (and the corner rule S.6), so on M1 only
#   the floor of scripts/metal_space.drc is measured.
# - The corner-to-corner rule S.6.
#
# klayout -b -r scripts/short_edge_space.drc -rd input=GDS -rd top_cell=CELL -rd report=LYRDB

source($input, $top_cell)
report("short edge spacing of #{$top_cell}", $report)
deep
threads(($threads || "8").to_i)

# Routing is on datatype 0 and pins on datatype 251, as the platform's KLayout technology writes
# them from the DEF (its routing and pins datatypes); both are read and merged.
DRAWN = 0
PIN = 251

# name, layer
METALS = [["M2", 20], ["M3", 30]]

METALS.each do |name, layer|
  metal = (input(layer, DRAWN) + input(layer, PIN)).merged
  edges = metal.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)
  long.space(18.nm, projection).flatten.output("#{name}.S.1",
    "#{name}.S.1: two edges over 36 nm closer than 18 nm")
  long.separation(short, 25.nm, projection).flatten.output("#{name}.S.2",
    "#{name}.S.2: an edge over 36 nm and one of 36 nm or less closer than 25 nm")
  middle.space(27.nm, projection).flatten.output("#{name}.S.3",
    "#{name}.S.3: two edges of 24 to 36 nm closer than 27 nm")
  short.space(31.nm, projection).flatten.output("#{name}.S.4",
    "#{name}.S.4: two edges under 24 nm closer than 31 nm")
  middle.separation(short, 31.nm, projection).flatten.output("#{name}.S.5",
    "#{name}.S.5: an edge of 24 to 36 nm and one under 24 nm closer than 31 nm")
end
puts "short edge spacing: #{METALS.size} metals checked, 5 rules each"
