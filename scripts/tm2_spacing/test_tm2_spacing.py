import contextlib
import io
import sys
import unittest
from pathlib import Path

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import tm2_spacing  # noqa: E402


def layout_of(*boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    drawing = layout.layer(134, 0)
    for box in boxes:
        top.shapes(drawing).insert(db.DBox(*box))
    return layout


def result(*boxes):
    layout = layout_of(*boxes)
    _, pairs = tm2_spacing.measure(tm2_spacing.top_metal2(layout), layout.dbu)
    limit = round(tm2_spacing.SPACE_UM / layout.dbu)
    return len(pairs), [pair.distance() * layout.dbu for pair in pairs if pair.distance() < limit]


def too_wide(*boxes):
    layout = layout_of(*boxes)
    parts = tm2_spacing.over_wide(tm2_spacing.top_metal2(layout), layout.dbu)
    return [str(part.bbox().to_dtype(layout.dbu)) for part in parts]


# south-edge supply geometry of run B3: VDD strap at y 21.34 to 31.34, VSS
# strap 5 um above it, a VDD pin up to the VDD strap's top and a VSS pin
# stopping 5 um below it
STRAPS = ((0, 21.34, 2000, 31.34), (0, 36.34, 2000, 46.34))


def supply_pins(width):
    return ((130.08 - width / 2, 0, 130.08 + width / 2, 31.34),
            (375.08 - width / 2, 0, 375.08 + width / 2, 16.34))


class Rule(unittest.TestCase):

    def test_space_of_exactly_five_passes(self):
        checked, violations = result((0, 0, 100, 10), (0, 15, 100, 25))
        self.assertEqual(checked, 1)
        self.assertEqual(violations, [])

    def test_space_just_under_five_fails(self):
        checked, violations = result((0, 0, 100, 10), (0, 14.999, 100, 24.999))
        self.assertEqual(checked, 1)
        self.assertAlmostEqual(violations[0], 4.999)

    def test_run_of_exactly_fifty_is_not_checked(self):
        self.assertEqual(result((0, 0, 50, 10), (0, 14, 50, 24)), (0, []))

    def test_run_just_over_fifty_is_checked(self):
        self.assertEqual(len(result((0, 0, 50.001, 10), (0, 14, 50.001, 24))[1]), 1)

    def test_run_is_the_overlap_of_the_lines(self):
        self.assertEqual(result((0, 0, 100, 10), (60, 14, 160, 24)), (0, []))
        self.assertEqual(len(result((0, 0, 100, 10), (40, 14, 140, 24))[1]), 1)

    def test_width_of_exactly_five_is_not_wide(self):
        self.assertEqual(result((0, 0, 100, 5), (0, 9, 100, 11)), (0, []))

    def test_width_just_over_five_is_wide(self):
        self.assertEqual(len(result((0, 0, 100, 5.002), (0, 9.002, 100, 11.002))[1]), 1)

    def test_two_narrow_lines_are_not_checked(self):
        self.assertEqual(result((0, 0, 100, 3), (0, 6, 100, 9)), (0, []))

    def test_narrow_line_beside_a_wide_one_is_checked(self):
        self.assertEqual(len(result((0, 0, 100, 10), (0, 13, 100, 15))[1]), 1)

    def test_vertical_lines(self):
        self.assertEqual(len(result((0, 0, 10, 100), (14, 0, 24, 100))[1]), 1)

    def test_wide_run_must_exceed_fifty(self):
        # a line wide over 30 um only, narrow after that, 4 um from a narrow line
        self.assertEqual(result((0, -7, 30, 3), (30, 0, 100, 3), (0, 7, 100, 9)), (0, []))
        self.assertEqual(len(result((0, -7, 60, 3), (60, 0, 100, 3), (0, 7, 100, 9))[1]), 1)

    def test_notch_between_wide_arms_fails(self):
        # a U of two 10 um arms, 60 um long, 4 um apart
        self.assertEqual(len(result((0, 0, 10, 70), (14, 0, 24, 70), (0, 0, 24, 10))[1]), 1)

    def test_strap_joined_by_a_pin_is_clean(self):
        # a 10 um strap with a 40 um pin running into it, and its neighbour 5 um away
        self.assertEqual(result((0, 20, 300, 30), (100, 0, 140, 30), (0, 35, 300, 45))[1], [])

    def test_pin_purpose_counts(self):
        layout = layout_of((0, 0, 100, 10))
        pin = layout.layer(134, 2)
        layout.top_cell().shapes(pin).insert(db.DBox(0, 14, 100, 24))
        _, pairs = tm2_spacing.measure(tm2_spacing.top_metal2(layout), layout.dbu)
        self.assertEqual([round(pair.distance() * layout.dbu, 3) for pair in pairs], [4.0])

    def test_shorts_between_named_nets(self):
        layout = layout_of()
        drawing = layout.layer(134, 0)
        shapes = layout.top_cell().shapes(drawing)
        for net, box in (("VDD", (0, 0, 100, 10)), ("VSS", (0, 15, 100, 25)), ("VDD", (40, 20, 60, 40)),
                         ("VSS", (100, 0, 120, 10))):
            shape = shapes.insert(db.DBox(*box))
            shape.set_property(tm2_spacing.NET_PROPERTY, net)
        found = sorted((name, other, str(box.to_dtype(layout.dbu)))
                       for name, other, box in tm2_spacing.shorts(tm2_spacing.nets_of(layout)))
        self.assertEqual(found, [("VDD", "VSS", "(100,0;100,10)"), ("VDD", "VSS", "(40,20;60,25)")])

    def test_check_reports_a_wide_pin_with_its_net(self):
        layout = layout_of(*STRAPS)
        shapes = layout.top_cell().shapes(layout.layer(134, 0))
        for net, box in (("VDD", supply_pins(40)[0]), ("VSS", supply_pins(40)[1])):
            shape = shapes.insert(db.DBox(*box))
            shape.set_property(tm2_spacing.NET_PROPERTY, net)
        with contextlib.redirect_stdout(io.StringIO()) as output:
            code, _ = tm2_spacing.check(layout, "old pins")
        self.assertEqual(code, tm2_spacing.VIOLATIONS)
        self.assertIn("over 30 um: 40.000 x 31.340 um at (110.080, 0.000) - (150.080, 31.340), VDD", output.getvalue())
        self.assertIn("parts over 30 um: 1\n", output.getvalue())
        self.assertIn("TM2.bR: PASS\n", output.getvalue())
        self.assertIn("Slt.c.TM2: FAIL\n", output.getvalue())

    def test_no_top_metal2_cannot_run(self):
        layout = db.Layout()
        layout.create_cell("top")
        with self.assertRaises(tm2_spacing.CannotRun):
            with contextlib.redirect_stdout(io.StringIO()):
                tm2_spacing.check(layout, "empty")

    def test_check_exit_codes(self):
        with contextlib.redirect_stdout(io.StringIO()) as output:
            clean, _ = tm2_spacing.check(layout_of((0, 0, 100, 10), (0, 15, 100, 25)), "clean")
            failing, _ = tm2_spacing.check(layout_of((0, 0, 100, 10), (0, 14, 100, 24)), "failing")
        self.assertEqual((clean, failing), (tm2_spacing.CLEAN, tm2_spacing.VIOLATIONS))
        self.assertIn("violation: 4.000 um over 100.0 um at (0.000, 10.000) - (100.000, 14.000)", output.getvalue())


class SlitFreeWidth(unittest.TestCase):

    def test_width_of_exactly_thirty_passes(self):
        self.assertEqual(too_wide((0, 0, 30, 100)), [])

    def test_width_just_over_thirty_fails(self):
        self.assertEqual(too_wide((0, 0, 30.001, 100)), ["(0,0;30.001,100)"])

    def test_width_is_the_smaller_side(self):
        self.assertEqual(too_wide((0, 0, 2000, 30)), [])
        self.assertEqual(too_wide((0, 0, 40, 16.34)), [])
        self.assertEqual(too_wide((0, 0, 30.001, 30.001)), ["(0,0;30.001,30.001)"])

    def test_old_supply_pins_fail(self):
        # the VSS pin is 40 um long but only 16.34 um wide, so only the VDD pin fails
        self.assertEqual(too_wide(*STRAPS, *supply_pins(40)), ["(110.08,0;150.08,31.34)"])

    def test_new_supply_pins_pass(self):
        self.assertEqual(too_wide(*STRAPS, *supply_pins(30)), [])

    def test_touching_shapes_are_one_shape(self):
        self.assertEqual(too_wide((0, 0, 20, 40), (20, 0, 40, 40)), ["(0,0;40,40)"])

    def test_only_the_wide_part_is_reported(self):
        self.assertEqual(too_wide((0, 0, 300, 10), (100, 0, 140, 40)), ["(100,0;140,40)"])

    def test_crossing_of_thirty_um_lines_passes(self):
        self.assertEqual(too_wide((0, 100, 300, 130), (100, 0, 130, 300)), [])

    def test_self_test_widens_the_pins_to_their_old_width(self):
        layout = layout_of(*STRAPS, *supply_pins(30))
        region, count, expected = tm2_spacing.widened_pins(layout)
        self.assertEqual(count, 2)
        self.assertEqual([str(pin.to_dtype(layout.dbu)) for pin in expected], ["(110.08,0;150.08,31.34)"])
        self.assertEqual([str(part.bbox().to_dtype(layout.dbu)) for part in tm2_spacing.over_wide(region, layout.dbu)],
                         ["(110.08,0;150.08,31.34)"])

    def test_pin_purpose_counts(self):
        layout = layout_of((0, 0, 100, 10))
        layout.top_cell().shapes(layout.layer(134, 2)).insert(db.DBox(0, 20, 40, 60))
        parts = tm2_spacing.over_wide(tm2_spacing.top_metal2(layout), layout.dbu)
        self.assertEqual([str(part.bbox().to_dtype(layout.dbu)) for part in parts], ["(0,20;40,60)"])


if __name__ == "__main__":
    unittest.main()
