#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chk_pll_views.py   Writes the PLL LEF and Liberty views
# ----------------------------------------------------------------------
"""Usage: python3 views/chk_pll_views.py (writes beside this script)"""

from pathlib import Path

HERE = Path(__file__).resolve().parent

# ======================================================================
# Data sheet
# ======================================================================

WIDTH_UM = 30.0
HEIGHT_UM = 30.0
SETUP_PS = 80.0
HOLD_PS = 40.0

# M5 grid of the kit: tracks at 0.012 + k * 0.048 um
M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
M5_WIDE = 0.984
SIGNAL_PIN_HEIGHT = 0.240
SUPPLY_PIN_HEIGHT = 2.000
SIGNAL_GAP = 0.200
SUPPLY_GAP = 0.100
SIGNAL_STEP = 21
FIRST_SIGNAL_TRACK = 197

SIGNALS = [
    ("REF", "INPUT"),
    ("CLKOUT", "OUTPUT"),
    ("LOCK", "OUTPUT"),
    ("BYPASS", "INPUT"),
] + [(f"DIV[{bit}]", "INPUT") for bit in range(8)]

SUPPLIES = [
    ("VDDPLL", "POWER", 52),
    ("VSS", "GROUND", 572),
]

# Corner: library suffix, operating point of the kit, delay scale
CORNERS = {
    "ss": ("PVT_0P63V_100C", 0.63, 100, 1.00),
    "tt": ("PVT_0P7V_25C", 0.70, 25, 0.72),
    "ff": ("PVT_0P77V_0C", 0.77, 0, 0.55),
}

# Bypass arc REF to CLKOUT at SS, ps, over input slew and load
SLEW_INDEX = [5.0, 40.0, 160.0]
LOAD_INDEX = [1.0, 10.0, 40.0]
DELAY_BASE_PS = 60.0
DELAY_PER_FF = 1.2
DELAY_PER_SLEW = 0.15
SLEW_BASE_PS = 14.0
SLEW_PER_FF = 2.0

REF_CAP_FF = 1.2
CONTROL_CAP_FF = 0.6
CLKOUT_MAX_CAP_FF = 60.0
LOCK_MAX_CAP_FF = 20.0


def um(value):
    return f"{value:.3f}"


def track_x(track):
    return M5_OFFSET + track * M5_PITCH


# ======================================================================
# LEF
# ======================================================================

def lef_text():
    lines = [
        "# ----------------------------------------------------------------------",
        "# chk_pll.lef   PLL abstract, written by chk_pll_views.py",
        "# ----------------------------------------------------------------------",
        "",
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO chk_pll",
        "  CLASS BLOCK ;",
        "  FOREIGN chk_pll 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(WIDTH_UM)} BY {um(HEIGHT_UM)} ;",
        "  SYMMETRY X Y ;",
    ]
    openings = []
    for index, (name, direction) in enumerate(SIGNALS):
        center = track_x(FIRST_SIGNAL_TRACK + index * SIGNAL_STEP)
        left = center - M5_WIDTH / 2
        right = center + M5_WIDTH / 2
        openings.append((left - SIGNAL_GAP, right + SIGNAL_GAP, SIGNAL_PIN_HEIGHT + SIGNAL_GAP))
        use = "CLOCK" if name in ("REF", "CLKOUT") else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {um(left)} 0.000 {um(right)} {um(SIGNAL_PIN_HEIGHT)} ;",
            "    END",
            f"  END {name}",
        ]
    for name, use, track in SUPPLIES:
        center = track_x(track)
        left = center - M5_WIDE / 2
        right = center + M5_WIDE / 2
        openings.append((left - SUPPLY_GAP, right + SUPPLY_GAP, SUPPLY_PIN_HEIGHT + SUPPLY_GAP))
        lines += [
            f"  PIN {name}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {um(left)} 0.000 {um(right)} {um(SUPPLY_PIN_HEIGHT)} ;",
            "    END",
            f"  END {name}",
        ]

    # Obstructions: every layer to M7 is covered except the M5 openings in
    # front of the pins, cut in horizontal bands at each opening height.
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M6", "M7"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {um(WIDTH_UM)} {um(HEIGHT_UM)} ;"]
    lines += ["    LAYER M5 ;"]
    tops = sorted({round(top, 3) for _, _, top in openings})
    bottom = 0.0
    for top in tops:
        cuts = sorted((left, right) for left, right, height in openings if height >= top - 1e-9)
        x = 0.0
        for left, right in cuts:
            if left - x > M5_WIDTH:
                lines.append(f"      RECT {um(x)} {um(bottom)} {um(left)} {um(top)} ;")
            x = max(x, right)
        if WIDTH_UM - x > M5_WIDTH:
            lines.append(f"      RECT {um(x)} {um(bottom)} {um(WIDTH_UM)} {um(top)} ;")
        bottom = top
    lines.append(f"      RECT 0.000 {um(bottom)} {um(WIDTH_UM)} {um(HEIGHT_UM)} ;")
    lines += ["  END", "END chk_pll", "", "END LIBRARY", ""]
    return "\n".join(lines)


# ======================================================================
# Liberty
# ======================================================================

def table(values):
    rows = ", \\\n".join('            "' + ", ".join(f"{v:.2f}" for v in row) + '"' for row in values)
    return f"values ( \\\n{rows} \\\n          );"


def arc_tables(scale):
    delay = [[scale * (DELAY_BASE_PS + DELAY_PER_FF * load + DELAY_PER_SLEW * slew)
              for load in LOAD_INDEX] for slew in SLEW_INDEX]
    slew = [[scale * (SLEW_BASE_PS + SLEW_PER_FF * load) for load in LOAD_INDEX] for _ in SLEW_INDEX]
    return delay, slew


def constraint_group(kind, value):
    return [
        "      timing () {",
        '        related_pin : "REF" ;',
        f"        timing_type : {kind}_rising ;",
        "        rise_constraint (constraint_2x2) {",
        f'          values ("{value:.2f}, {value:.2f}", "{value:.2f}, {value:.2f}") ;',
        "        }",
        "        fall_constraint (constraint_2x2) {",
        f'          values ("{value:.2f}, {value:.2f}", "{value:.2f}, {value:.2f}") ;',
        "        }",
        "      }",
    ]


def liberty_text(corner):
    condition, volts, celsius, scale = CORNERS[corner]
    delay, slew = arc_tables(scale)
    slew_index = ", ".join(f"{v:.1f}" for v in SLEW_INDEX)
    load_index = ", ".join(f"{v:.1f}" for v in LOAD_INDEX)
    lines = [
        "/* ----------------------------------------------------------------------",
        f"   chk_pll_{corner}.lib   PLL timing at {condition}, written by chk_pll_views.py",
        "   ---------------------------------------------------------------------- */",
        "",
        f"library (chk_pll_{corner}) {{",
        "  technology (cmos) ;",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        f"  nom_temperature : {celsius} ;",
        f"  nom_voltage : {volts} ;",
        f"  operating_conditions ({condition}) {{",
        "    process : 1 ;",
        f"    temperature : {celsius} ;",
        f"    voltage : {volts} ;",
        "  }",
        f"  default_operating_conditions : {condition} ;",
        "  input_threshold_pct_fall : 50 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  slew_derate_from_library : 1 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        f"  voltage_map (VDDPLL, {volts}) ;",
        "  voltage_map (VSS, 0) ;",
        "",
        "  lu_table_template (delay_3x3) {",
        "    variable_1 : input_net_transition ;",
        "    variable_2 : total_output_net_capacitance ;",
        f'    index_1 ("{slew_index}") ;',
        f'    index_2 ("{load_index}") ;',
        "  }",
        "  lu_table_template (constraint_2x2) {",
        "    variable_1 : constrained_pin_transition ;",
        "    variable_2 : related_pin_transition ;",
        '    index_1 ("5.0, 160.0") ;',
        '    index_2 ("5.0, 160.0") ;',
        "  }",
        "  type (divider_bus) {",
        "    base_type : array ;",
        "    data_type : bit ;",
        "    bit_width : 8 ;",
        "    bit_from : 7 ;",
        "    bit_to : 0 ;",
        "    downto : true ;",
        "  }",
        "",
        "  cell (chk_pll) {",
        f"    area : {WIDTH_UM * HEIGHT_UM:.1f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
        "    /* The 4 mA supply current on VDDPLL is given to power analysis",
        "       separately and is not modelled here as leakage. */",
        "    pg_pin (VDDPLL) {",
        "      voltage_name : VDDPLL ;",
        "      pg_type : primary_power ;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS ;",
        "      pg_type : primary_ground ;",
        "    }",
        "    pin (REF) {",
        "      direction : input ;",
        "      clock : true ;",
        f"      capacitance : {REF_CAP_FF:.2f} ;",
        "      related_power_pin : VDDPLL ;",
        "      related_ground_pin : VSS ;",
        "    }",
        "    pin (CLKOUT) {",
        "      direction : output ;",
        f"      max_capacitance : {CLKOUT_MAX_CAP_FF:.1f} ;",
        "      related_power_pin : VDDPLL ;",
        "      related_ground_pin : VSS ;",
        "      /* Bypass path, REF through to CLKOUT */",
        "      timing () {",
        '        related_pin : "REF" ;',
        "        timing_sense : positive_unate ;",
        "        timing_type : combinational ;",
    ]
    for group, values in (("cell_rise", delay), ("cell_fall", delay),
                          ("rise_transition", slew), ("fall_transition", slew)):
        lines += [f"        {group} (delay_3x3) {{", "          " + table(values), "        }"]
    lines += [
        "      }",
        "    }",
        "    /* Lock flag, asynchronous to every input: no timing arc */",
        "    pin (LOCK) {",
        "      direction : output ;",
        f"      max_capacitance : {LOCK_MAX_CAP_FF:.1f} ;",
        "      related_power_pin : VDDPLL ;",
        "      related_ground_pin : VSS ;",
        "    }",
        "    pin (BYPASS) {",
        "      direction : input ;",
        f"      capacitance : {CONTROL_CAP_FF:.2f} ;",
        "      related_power_pin : VDDPLL ;",
        "      related_ground_pin : VSS ;",
    ]
    lines += constraint_group("setup", SETUP_PS) + constraint_group("hold", HOLD_PS)
    lines += [
        "    }",
        "    bus (DIV) {",
        "      bus_type : divider_bus ;",
        "      direction : input ;",
        f"      capacitance : {CONTROL_CAP_FF:.2f} ;",
        "      related_power_pin : VDDPLL ;",
        "      related_ground_pin : VSS ;",
    ]
    lines += constraint_group("setup", SETUP_PS) + constraint_group("hold", HOLD_PS)
    lines += ["    }", "  }", "}", ""]
    return "\n".join(lines)


# ======================================================================
# Output
# ======================================================================

def main():
    (HERE / "chk_pll.lef").write_text(lef_text())
    for corner in CORNERS:
        (HERE / f"chk_pll_{corner}.lib").write_text(liberty_text(corner))


if __name__ == "__main__":
    main()
