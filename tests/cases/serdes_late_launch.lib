/* SerDes timing view, slow corner, with rx_data launched 3.5 ns after rx_clk in place of 3.2 ns */
library (mte_serdes_slow) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_process : 1.0 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125.0 ;
  default_max_transition : 1.0 ;
  default_input_pin_cap : 0.004 ;
  default_output_pin_cap : 0.0 ;
  input_threshold_pct_rise : 50.0 ;
  input_threshold_pct_fall : 50.0 ;
  output_threshold_pct_rise : 50.0 ;
  output_threshold_pct_fall : 50.0 ;
  slew_lower_threshold_pct_rise : 20.0 ;
  slew_lower_threshold_pct_fall : 20.0 ;
  slew_upper_threshold_pct_rise : 80.0 ;
  slew_upper_threshold_pct_fall : 80.0 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1.0 ;
    voltage : 1.08 ;
    temperature : 125.0 ;
  }
  default_operating_conditions : slow_1p08V_125C ;

  lu_table_template (data_drive) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.001, 0.0468, 0.078, 0.1296, 0.216, 0.36, 0.6") ;
  }
  lu_table_template (clock_drive) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.001, 0.1872, 0.312, 0.5184, 0.864, 1.44, 2.4") ;
  }
  type (byte) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
  }
  type (word) {
    base_type : array ;
    data_type : bit ;
    bit_width : 16 ;
    bit_from : 15 ;
    bit_to : 0 ;
  }
  type (pair) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
  }

  cell (mte_serdes) {
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;

    /* Outputs drive like sg13g2_buf_8 (clock) and sg13g2_buf_2 (data), and inputs load like 10 fF,
       the block's stated port drivers and load. */
    pin (tx_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.004 ;
    }
    pin (rx_clk_in) {
      direction : input ;
      clock : true ;
      capacitance : 0.004 ;
    }
    pin (rx_clk) {
      direction : output ;
      function : "rx_clk_in" ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_sense : positive_unate ;
        cell_rise (clock_drive) { values ("0.0000, 0.1131, 0.1814, 0.2937, 0.4816, 0.7944, 1.3158") ; }
        cell_fall (clock_drive) { values ("0.0000, 0.1055, 0.1642, 0.2608, 0.4217, 0.6893, 1.1354") ; }
        rise_transition (clock_drive) { values ("0.022412, 0.161551, 0.258317, 0.4189, 0.687614, 1.13642, 1.88394") ; }
        fall_transition (clock_drive) { values ("0.025028, 0.136935, 0.213663, 0.34228, 0.558039, 0.918007, 1.51794") ; }
      }
    }
    bus (rx_data) {
      bus_type : byte ;
      direction : output ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_type : rising_edge ;
        cell_rise (data_drive) { values ("3.5000, 3.6091, 3.6775, 3.7898, 3.9773, 4.2902, 4.8113") ; }
        cell_fall (data_drive) { values ("3.5000, 3.5997, 3.6579, 3.7536, 3.9133, 4.1790, 4.6218") ; }
        rise_transition (data_drive) { values ("0.0232703, 0.160564, 0.257617, 0.41821, 0.687286, 1.13542, 1.88375") ; }
        fall_transition (data_drive) { values ("0.0246025, 0.133714, 0.210234, 0.337903, 0.552137, 0.909331, 1.50473") ; }
      }
    }
    pin (rx_k) {
      direction : output ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_type : rising_edge ;
        cell_rise (data_drive) { values ("3.2000, 3.3091, 3.3775, 3.4898, 3.6773, 3.9902, 4.5113") ; }
        cell_fall (data_drive) { values ("3.2000, 3.2997, 3.3579, 3.4536, 3.6133, 3.8790, 4.3218") ; }
        rise_transition (data_drive) { values ("0.0232703, 0.160564, 0.257617, 0.41821, 0.687286, 1.13542, 1.88375") ; }
        fall_transition (data_drive) { values ("0.0246025, 0.133714, 0.210234, 0.337903, 0.552137, 0.909331, 1.50473") ; }
      }
    }
    pin (rx_rst_n) {
      direction : output ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_type : rising_edge ;
        cell_rise (data_drive) { values ("0.0000, 0.1091, 0.1775, 0.2898, 0.4773, 0.7902, 1.3113") ; }
        cell_fall (data_drive) { values ("0.0000, 0.0997, 0.1579, 0.2536, 0.4133, 0.6790, 1.1218") ; }
        rise_transition (data_drive) { values ("0.0232703, 0.160564, 0.257617, 0.41821, 0.687286, 1.13542, 1.88375") ; }
        fall_transition (data_drive) { values ("0.0246025, 0.133714, 0.210234, 0.337903, 0.552137, 0.909331, 1.50473") ; }
      }
    }
    bus (tx_data) {
      bus_type : word ;
      direction : input ;
      capacitance : 0.010 ;
      timing () {
        related_pin : "tx_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("3.4") ; }
        fall_constraint (scalar) { values ("3.4") ; }
      }
      timing () {
        related_pin : "tx_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.0") ; }
        fall_constraint (scalar) { values ("0.0") ; }
      }
    }
    bus (tx_k) {
      bus_type : pair ;
      direction : input ;
      capacitance : 0.010 ;
      timing () {
        related_pin : "tx_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("3.4") ; }
        fall_constraint (scalar) { values ("3.4") ; }
      }
      timing () {
        related_pin : "tx_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.0") ; }
        fall_constraint (scalar) { values ("0.0") ; }
      }
    }
    pin (tx_valid) {
      direction : input ;
      capacitance : 0.010 ;
      timing () {
        related_pin : "tx_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("3.4") ; }
        fall_constraint (scalar) { values ("3.4") ; }
      }
      timing () {
        related_pin : "tx_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.0") ; }
        fall_constraint (scalar) { values ("0.0") ; }
      }
    }

    /* The early and the late launch of tx_ready are two arcs under complementary conditions, because
       OpenSTA keeps only the first of two unconditional arcs between the same pins. */
    pin (tx_ready) {
      direction : output ;
      timing () {
        related_pin : "tx_clk" ;
        timing_type : rising_edge ;
        when : "!rx_clk_in" ;
        cell_rise (data_drive) { values ("0.0000, 0.1091, 0.1775, 0.2898, 0.4773, 0.7902, 1.3113") ; }
        cell_fall (data_drive) { values ("0.0000, 0.0997, 0.1579, 0.2536, 0.4133, 0.6790, 1.1218") ; }
        rise_transition (data_drive) { values ("0.0232703, 0.160564, 0.257617, 0.41821, 0.687286, 1.13542, 1.88375") ; }
        fall_transition (data_drive) { values ("0.0246025, 0.133714, 0.210234, 0.337903, 0.552137, 0.909331, 1.50473") ; }
      }
      timing () {
        related_pin : "tx_clk" ;
        timing_type : rising_edge ;
        when : "rx_clk_in" ;
        cell_rise (data_drive) { values ("3.4000, 3.5091, 3.5775, 3.6898, 3.8773, 4.1902, 4.7113") ; }
        cell_fall (data_drive) { values ("3.4000, 3.4997, 3.5579, 3.6536, 3.8133, 4.0790, 4.5218") ; }
        rise_transition (data_drive) { values ("0.0232703, 0.160564, 0.257617, 0.41821, 0.687286, 1.13542, 1.88375") ; }
        fall_transition (data_drive) { values ("0.0246025, 0.133714, 0.210234, 0.337903, 0.552137, 0.909331, 1.50473") ; }
      }
    }
  }
}
