# ----------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on a good and broken DEF
# ----------------------------------------------------------------------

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


if __name__ == "__main__":
    unittest.main()
