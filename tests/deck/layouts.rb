# Small TopMetal2 layouts for deck-test: each case is one top cell of the
# same name in DIR/NAME.gds. Run as: klayout -b -r layouts.rb -rd out=DIR
#
# Names starting with bad_ must give markers of the TopMetal2 wide-space
# rule, names starting with ok_ none.

cases = {
  "bad_pair"   => [[0, 0, 100, 6], [0, 9, 100, 15]],          # 6.0 um lines 3.0 um apart, 100 um run
  "bad_near"   => [[0, 0, 100, 6], [0, 10.99, 100, 16.99]],   # 4.99 um apart
  "bad_run"    => [[0, 0, 50.01, 6], [0, 9, 50.01, 15]],      # run just over 50 um
  "bad_one"    => [[0, 0, 100, 6], [0, 9, 100, 11]],          # a 2.0 um line beside a wide one
  "ok_space"   => [[0, 0, 100, 6], [0, 11, 100, 17]],         # exactly 5.0 um apart
  "ok_narrow"  => [[0, 0, 100, 5], [0, 8, 100, 13]],          # both exactly 5.0 um wide
  "ok_short"   => [[0, 0, 50, 6], [0, 9, 50, 15]],            # run of exactly 50 um
  "ok_single"  => [[0, 0, 100, 6]],
}

out = $out || raise("give -rd out=DIR")
cases.each do |name, boxes|
  layout = RBA::Layout.new
  layout.dbu = 0.001
  top = layout.create_cell(name)
  layer = layout.layer(134, 0)
  boxes.each { |x0, y0, x1, y1| top.shapes(layer).insert(RBA::DBox.new(x0, y0, x1, y1)) }
  layout.write(File.join(out, "#{name}.gds"))
end
