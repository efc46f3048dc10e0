# MINIMUM METAL AREA
# The project's own deck for rules M1.d to M5.d of the kit's layout rules
# (minimum area of Metal1 0.09 um2, of Metal2 to Metal5 0.144 um2), on the
# drawing layers of the merged GDS. The kit holds these rules only in its
# extra rule set, which did not end within 74 minutes on the top's GDS; this
# deck stands in for that part of it (scripts/drc_extra.py).
#
# klayout -b -r min_area.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB -rd threads=N
source($input, $topcell)
report("Minimum metal area", $report)
deep
threads(($threads || "2").to_i)
[["Metal1", 8, 0.09, "M1.d"],
 ["Metal2", 10, 0.144, "M2.d"],
 ["Metal3", 30, 0.144, "M3.d"],
 ["Metal4", 50, 0.144, "M4.d"],
 ["Metal5", 67, 0.144, "M5.d"]].each do |name, number, limit, rule|
  input(number, 0).with_area(nil, limit.um2).output(rule, "Min. #{name} area (um2) = #{limit}")
end
