/* ----------------------------------------------------------------------
   chk_pll_tt.lib   PLL timing at PVT_0P7V_25C, written by chk_pll_views.py
   ---------------------------------------------------------------------- */

library (chk_pll_tt) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  operating_conditions (PVT_0P7V_25C) {
    process : 1 ;
    temperature : 25 ;
    voltage : 0.7 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;
  input_threshold_pct_fall : 50 ;
  input_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  slew_derate_from_library : 1 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_upper_threshold_pct_rise : 90 ;
  voltage_map (VDDPLL, 0.7) ;
  voltage_map (VSS, 0) ;

  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5.0, 40.0, 160.0") ;
    index_2 ("1.0, 10.0, 40.0") ;
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition ;
    variable_2 : related_pin_transition ;
    index_1 ("5.0, 160.0") ;
    index_2 ("5.0, 160.0") ;
  }
  type (divider_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (chk_pll) {
    area : 900.0 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    /* The 4 mA supply current on VDDPLL is given to power analysis
       separately and is not modelled here as leakage. */
    pg_pin (VDDPLL) {
      voltage_name : VDDPLL ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }
    pin (REF) {
      direction : input ;
      clock : true ;
      capacitance : 1.20 ;
      related_power_pin : VDDPLL ;
      related_ground_pin : VSS ;
    }
    pin (CLKOUT) {
      direction : output ;
      max_capacitance : 60.0 ;
      related_power_pin : VDDPLL ;
      related_ground_pin : VSS ;
      /* Bypass path, REF through to CLKOUT */
      timing () {
        related_pin : "REF" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (delay_3x3) {
          values ( \
            "44.60, 52.38, 78.30", \
            "48.38, 56.16, 82.08", \
            "61.34, 69.12, 95.04" \
          );
        }
        cell_fall (delay_3x3) {
          values ( \
            "44.60, 52.38, 78.30", \
            "48.38, 56.16, 82.08", \
            "61.34, 69.12, 95.04" \
          );
        }
        rise_transition (delay_3x3) {
          values ( \
            "11.52, 24.48, 67.68", \
            "11.52, 24.48, 67.68", \
            "11.52, 24.48, 67.68" \
          );
        }
        fall_transition (delay_3x3) {
          values ( \
            "11.52, 24.48, 67.68", \
            "11.52, 24.48, 67.68", \
            "11.52, 24.48, 67.68" \
          );
        }
      }
    }
    /* Lock flag, asynchronous to every input: no timing arc */
    pin (LOCK) {
      direction : output ;
      max_capacitance : 20.0 ;
      related_power_pin : VDDPLL ;
      related_ground_pin : VSS ;
    }
    pin (BYPASS) {
      direction : input ;
      capacitance : 0.60 ;
      related_power_pin : VDDPLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "REF" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_2x2) {
          values ("80.00, 80.00", "80.00, 80.00") ;
        }
        fall_constraint (constraint_2x2) {
          values ("80.00, 80.00", "80.00, 80.00") ;
        }
      }
      timing () {
        related_pin : "REF" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_2x2) {
          values ("40.00, 40.00", "40.00, 40.00") ;
        }
        fall_constraint (constraint_2x2) {
          values ("40.00, 40.00", "40.00, 40.00") ;
        }
      }
    }
    bus (DIV) {
      bus_type : divider_bus ;
      direction : input ;
      capacitance : 0.60 ;
      related_power_pin : VDDPLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "REF" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_2x2) {
          values ("80.00, 80.00", "80.00, 80.00") ;
        }
        fall_constraint (constraint_2x2) {
          values ("80.00, 80.00", "80.00, 80.00") ;
        }
      }
      timing () {
        related_pin : "REF" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_2x2) {
          values ("40.00, 40.00", "40.00, 40.00") ;
        }
        fall_constraint (constraint_2x2) {
          values ("40.00, 40.00", "40.00, 40.00") ;
        }
      }
    }
  }
}
