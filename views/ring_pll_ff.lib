library (ring_pll_ff) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 0 ;
  nom_voltage : 0.77 ;
  voltage_map (VDD_PLL, 0.77) ;
  voltage_map (VSS_PLL, 0) ;
  operating_conditions (PVT_0P77V_0C) {
    process : 1 ;
    temperature : 0 ;
    voltage : 0.77 ;
  }
  default_operating_conditions : PVT_0P77V_0C ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  default_cell_leakage_power : 0 ;

  type (divider_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 6 ;
    bit_from : 5 ;
    bit_to : 0 ;
    downto : true ;
  }

  lu_table_template (pll_output_template) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("10, 40, 160") ;
    index_2 ("1, 8, 40") ;
  }

  cell (ring_pll) {
    area : 1600 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;

    /* the PLL draws 2.5 mW from VDD_PLL; the IR-drop analysis adds it for each
       instance, so it is not repeated here as leakage */
    cell_leakage_power : 0 ;

    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL ;
      pg_type : primary_power ;
    }
    pg_pin (VSS_PLL) {
      voltage_name : VSS_PLL ;
      pg_type : primary_ground ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.2 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
    pin (enable) {
      direction : input ;
      capacitance : 0.6 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
    bus (divider) {
      bus_type : divider_bus ;
      direction : input ;
      capacitance : 0.6 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }

    /* the clock on clk_out is created by the constraints. lock comes from a flop of the lock
       detector on the reference's rising edge, so it is timed from ref_clk */
    pin (clk_out) {
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
    pin (lock) {
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : rising_edge ;
        cell_rise (pll_output_template) {
          values ( \
            "82.9, 92.7, 137.5", \
            "87.4, 97.2, 142.0", \
            "105.4, 115.2, 160.0" ) ;
        }
        cell_fall (pll_output_template) {
          values ( \
            "78.8, 88.1, 130.6", \
            "83.0, 92.3, 134.9", \
            "100.1, 109.4, 152.0" ) ;
        }
        rise_transition (pll_output_template) {
          values ( \
            "12.2, 27.6, 98.0", \
            "12.2, 27.6, 98.0", \
            "12.2, 27.6, 98.0" ) ;
        }
        fall_transition (pll_output_template) {
          values ( \
            "11.0, 24.8, 88.2", \
            "11.0, 24.8, 88.2", \
            "11.0, 24.8, 88.2" ) ;
        }
      }
    }
  }
}
