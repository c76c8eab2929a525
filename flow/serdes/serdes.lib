/* SerDes timing view at the block's pins */
library (mte_serdes) {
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
  default_input_pin_cap : 0.002 ;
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

  lu_table_template (load) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.005, 0.05") ;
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

    /* Transmit clock from the transmit PLL, the block's core_clk */
    pin (tx_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.004 ;
    }

    /* Recovered receive clock, referenced by rx_clk_out's arcs */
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
        cell_rise (load) { values ("0.0, 0.0") ; }
        cell_fall (load) { values ("0.0, 0.0") ; }
        rise_transition (load) { values ("0.10, 0.20") ; }
        fall_transition (load) { values ("0.10, 0.20") ; }
      }
    }

    /* Receive data, 3.2 ns after rx_clk at the block's pin, early and late alike */
    bus (rx_data) {
      bus_type : byte ;
      direction : output ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_type : rising_edge ;
        cell_rise (load) { values ("3.2, 3.2") ; }
        cell_fall (load) { values ("3.2, 3.2") ; }
        rise_transition (load) { values ("0.20, 0.40") ; }
        fall_transition (load) { values ("0.20, 0.40") ; }
      }
    }
    pin (rx_k) {
      direction : output ;
      timing () {
        related_pin : "rx_clk_in" ;
        timing_type : rising_edge ;
        cell_rise (load) { values ("3.2, 3.2") ; }
        cell_fall (load) { values ("3.2, 3.2") ; }
        rise_transition (load) { values ("0.20, 0.40") ; }
        fall_transition (load) { values ("0.20, 0.40") ; }
      }
    }

    /* Receiver reset, asserted while the receiver is unlocked, with no timing of its own */
    pin (rx_rst_n) {
      direction : output ;
    }

    /* Transmit data, needed 3.4 ns before the next tx_clk edge */
    bus (tx_data) {
      bus_type : word ;
      direction : input ;
      capacitance : 0.004 ;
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
      capacitance : 0.004 ;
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
      capacitance : 0.004 ;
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

    /* Transmit ready, the SerDes's own output budget of 3.4 ns after tx_clk */
    pin (tx_ready) {
      direction : output ;
      timing () {
        related_pin : "tx_clk" ;
        timing_type : rising_edge ;
        cell_rise (load) { values ("0.0, 0.0") ; }
        cell_fall (load) { values ("0.0, 0.0") ; }
        rise_transition (load) { values ("0.20, 0.40") ; }
        fall_transition (load) { values ("0.20, 0.40") ; }
      }
      timing () {
        related_pin : "tx_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (load) { values ("3.4, 3.4") ; }
        cell_fall (load) { values ("3.4, 3.4") ; }
        rise_transition (load) { values ("0.20, 0.40") ; }
        fall_transition (load) { values ("0.20, 0.40") ; }
      }
    }
  }
}
