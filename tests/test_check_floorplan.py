# ----------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on a good and broken DEF
# ----------------------------------------------------------------------

import glob
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")
UNITS = 1000

SETTINGS = """\
set utilization      0.62
set max_signal_layer M6
set scan_chain_limit 1500
set scan_plan        {* 0 7}
"""


def microns(value):
    return int(round(value * UNITS))


def engine_def(pin_edge="south", ram_orient="FN", second_clock=False):
    """A small engine layout: two buffer macros back to back, eight
    one-flop chains, every pin on the south edge."""
    width, height = 50.112, 72.36
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chk_engine ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (microns(width), microns(height))]
    for row in range(0, 260):
        y = 1.08 + row * 0.27
        if y + 0.27 > height - 1.08:
            break
        lines.append("ROW ROW_%d asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;" % (row, microns(1.08), microns(y), int((width - 2.16) / 0.054)))

    # Components
    components = ["- u_ram0 fakeram_256x128 + FIXED ( %d %d ) N ;" % (microns(8.1), microns(1.08)),
                  "- u_ram1 fakeram_256x128 + FIXED ( %d %d ) %s ;" % (microns(24.82), microns(1.08), ram_orient)]
    for chain in range(8):
        components.append("- chain%d_flop SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (chain, microns(2.0 + 5 * chain), microns(60.0)))
    components.append("- clock_buffer BUFx4_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (microns(45.0), microns(60.0)))
    if second_clock:
        components.append("- stray_flop SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (microns(45.0), microns(65.0)))
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components
    lines.append("END COMPONENTS")

    # Pins
    ports = [("clk", "INPUT"), ("scan_en", "INPUT")] + [("stray_clk", "INPUT")] * second_clock
    ports += [("scan_in[%d]" % chain, "INPUT") for chain in range(8)]
    ports += [("scan_out[%d]" % chain, "OUTPUT") for chain in range(8)]
    lines.append("PINS %d ;" % len(ports))
    for index, (name, direction) in enumerate(ports):
        x = microns(1.5 + 2.5 * index)
        y = microns(height) if pin_edge == "north" and name == "clk" else 0
        lines.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( %d %d ) N ;"
                     % (name, name, direction, x, y))
    lines.append("END PINS")

    # Nets
    nets = ["- clk ( PIN clk ) ( clock_buffer A ) ;",
            "- clk_leaf ( clock_buffer Y ) %s ;" % " ".join("( chain%d_flop CLK )" % c for c in range(8)),
            "- scan_en ( PIN scan_en ) %s ;" % " ".join("( chain%d_flop SE )" % c for c in range(8))]
    # The broken layout puts a flop of another clock at the end of chain 0
    if second_clock:
        nets.append("- stray_clk ( PIN stray_clk ) ( stray_flop CLK ) ;")
        nets.append("- stray_q ( stray_flop QN ) ( PIN scan_out[0] ) ;")
    for chain in range(8):
        nets.append("- scan_in_%d ( PIN scan_in[%d] ) ( chain%d_flop SI ) ;" % (chain, chain, chain))
        scan_out = "( stray_flop SI )" if second_clock and chain == 0 else "( PIN scan_out[%d] )" % chain
        nets.append("- chain%d_q ( chain%d_flop QN ) %s + ROUTED M2 ( %d %d ) ( * 0 ) ;"
                    % (chain, chain, scan_out, microns(2.0 + 5 * chain), microns(60.0)))
    lines.append("NETS %d ;" % len(nets))
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def top_def(halo_stripe=False, halo_via=False, halo_cell=False, supply_gap=False, slvt_cells=1, unknown_via=False):
    """A small top layout: the PLL with its supply stripe, four logic
    cells and one routed net."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kepel_chk ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (microns(100.0), microns(62.5)),
             "VIAS 1 ;",
             "    - via5_6_test + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34"
             " + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;",
             "END VIAS"]

    # Components, the PLL at (35, 20) with its halo from (25, 10) to (75, 60)
    components = ["- u_pll chk_pll + FIXED ( %d %d ) N ;" % (microns(35.0), microns(20.0))]
    for index in range(4):
        flavour = "SL" if index < slvt_cells else "R"
        x, y = (30.0, 12.0) if halo_cell and index == 3 else (5.0 + 4 * index, 5.0)
        components.append("- u_cell%d INVx1_ASAP7_75t_%s + PLACED ( %d %d ) N ;" % (index, flavour, microns(x), microns(y)))
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components
    lines.append("END COMPONENTS")

    # Supply port 15 um below the PLL's VDDPLL pin
    lines += ["PINS 1 ;",
              "- VDDPLL + NET VDDPLL + SPECIAL + DIRECTION INOUT + USE POWER + PORT"
              " + LAYER M5 ( -492 -1000 ) ( 492 1000 ) + FIXED ( %d %d ) N ;" % (microns(37.508), microns(5.0)),
              "END PINS"]

    stripe_end = 15.0 if supply_gap else 20.0
    special = ["- VDDPLL ( PIN VDDPLL ) ( * VDDPLL ) + USE POWER"
               " + ROUTED M5 984 + SHAPE STRIPE ( %d %d ) ( %d %d ) ;" % (microns(37.508), microns(5.0), microns(37.508), microns(stripe_end)),
               "- VDD ( * VDD ) + USE POWER + ROUTED M7 544 + SHAPE STRIPE ( %d %d ) ( %d %d ) ;"
               % (microns(36.0 if halo_stripe else 90.0), microns(1.0), microns(36.0 if halo_stripe else 90.0), microns(61.0))]
    lines.append("SPECIALNETS %d ;" % len(special))
    lines += special
    lines.append("END SPECIALNETS")

    route = "+ ROUTED M2 ( %d %d ) ( %d * )" % (microns(5.0), microns(5.0), microns(9.0))
    if halo_via:
        route += " NEW M5 ( %d %d ) via5_6_test" % (microns(26.0), microns(30.0))
    if unknown_via:
        route += " NEW M2 ( %d %d ) VIA_NOT_DEFINED" % (microns(5.0), microns(5.0))
    lines += ["NETS 1 ;", "- n1 ( u_cell0 Y ) ( u_cell1 A ) %s ;" % route, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class CheckFloorplan(unittest.TestCase):

    def run_check(self, text):
        with tempfile.TemporaryDirectory() as folder:
            layout = os.path.join(folder, "chk_engine.def")
            settings = os.path.join(folder, "chk_engine.tcl")
            with open(layout, "w") as handle:
                handle.write(text)
            with open(settings, "w") as handle:
                handle.write(SETTINGS)
            result = subprocess.run([sys.executable, SCRIPT, "chk_engine", layout, "--settings", settings],
                                    cwd=ROOT, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_good_layout_passes(self):
        code, output = self.run_check(engine_def())
        self.assertEqual(code, 0, output)
        self.assertIn("0 failed", output)

    def test_pin_off_the_south_edge_fails(self):
        code, output = self.run_check(engine_def(pin_edge="north"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+pin_sides")

    def test_unpaired_macro_fails(self):
        code, output = self.run_check(engine_def(ram_orient="N"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+macro_orientation")

    def test_chain_with_two_clocks_fails(self):
        code, output = self.run_check(engine_def(second_clock=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+scan_chains .*chain 0 mixes clocks")



class CheckLayoutTargets(unittest.TestCase):

    def run_check(self, text, level="kepel_chk", floorplan=None):
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef"), os.path.join(ROOT, "views", "chk_pll.lef")]
        with tempfile.TemporaryDirectory() as folder:
            layout = os.path.join(folder, level + ".def")
            settings = os.path.join(folder, level + ".tcl")
            with open(layout, "w") as handle:
                handle.write(text)
            with open(settings, "w") as handle:
                handle.write(SETTINGS)
            command = [sys.executable, SCRIPT, level, layout, "--settings", settings, "--layout-targets"]
            if floorplan is not None:
                start = os.path.join(folder, "1_floorplan.def")
                with open(start, "w") as handle:
                    handle.write(floorplan)
                command += ["--floorplan-def", start]
            for lef in lefs:
                command += ["--lef", lef]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_good_top_passes(self):
        code, output = self.run_check(top_def())
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"PASS\s+pll_halo")
        self.assertRegex(output, r"PASS\s+pll_supply")

    def test_supply_stripe_in_halo_fails(self):
        code, output = self.run_check(top_def(halo_stripe=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+pll_halo .*VDD on M7")

    def test_signal_via_in_halo_fails(self):
        code, output = self.run_check(top_def(halo_via=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+pll_halo .*n1 on M")

    def test_cell_in_halo_fails(self):
        code, output = self.run_check(top_def(halo_cell=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+pll_halo\s+1 cells \(u_cell3\)")

    def test_broken_supply_fails(self):
        code, output = self.run_check(top_def(supply_gap=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+pll_supply")

    def test_slvt_majority_fails(self):
        code, output = self.run_check(top_def(slvt_cells=2))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+slvt_share\s+2 SLVT of 4")

    def test_undefined_via_fails(self):
        code, output = self.run_check(top_def(unknown_via=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+inputs .*VIA_NOT_DEFINED")

    def test_start_utilization_off_target_fails(self):
        code, output = self.run_check(engine_def(), level="chk_engine", floorplan=engine_def())
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL\s+start_utilization")


if __name__ == "__main__":
    unittest.main()
