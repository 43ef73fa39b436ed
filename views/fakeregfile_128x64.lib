/* Typical view of the kit's fakeregfile_128x64 (1R1W), pins as in its LEF */
library (fakeregfile_128x64) {
  delay_model : table_lookup;
  technology (cmos);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);

  nom_process : 1.0;
  nom_voltage : 0.70;
  nom_temperature : 25.0;
  operating_conditions (typical) {
    process : 1.0;
    voltage : 0.70;
    temperature : 25.0;
  }
  default_operating_conditions : typical;

  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  slew_lower_threshold_pct_rise : 20.0;
  slew_upper_threshold_pct_rise : 80.0;
  slew_lower_threshold_pct_fall : 20.0;
  slew_upper_threshold_pct_fall : 80.0;
  slew_derate_from_library : 1.0;

  default_max_transition : 227.0;
  default_fanout_load : 1.0;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_cell_leakage_power : 0.0;
  default_leakage_power_density : 0.0;

  /* The macro's figures do not depend on slew or load: two-point tables */
  lu_table_template (access_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("9.0, 227.0");
    index_2 ("5.0, 500.0");
  }
  lu_table_template (output_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("5.0, 500.0");
  }
  lu_table_template (pin_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("9.0, 227.0");
    index_2 ("9.0, 227.0");
  }

  type (data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (address_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
    downto : true;
  }

  cell (fakeregfile_128x64) {
    area : 280.896;
    is_macro_cell : true;
    interface_timing : true;
    dont_use : true;
    dont_touch : true;
    memory () {
      type : ram;
      address_width : 7;
      word_width : 64;
    }

    /* Clocks */
    pin (wclk) {
      direction : input;
      clock : true;
      capacitance : 25.0;
      min_period : 157.0;
    }
    pin (rclk) {
      direction : input;
      clock : true;
      capacitance : 25.0;
      min_period : 157.0;
    }

    /* Write port */
    pin (wen_in) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }
    bus (waddr_in) {
      bus_type : address_bus;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }
    bus (wdata_in) {
      bus_type : data_bus;
      direction : input;
      capacitance : 5.0;
      memory_write () {
        address : waddr_in;
        clocked_on : "wclk";
      }
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }
    bus (wmask_in) {
      bus_type : data_bus;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "wclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "wclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }

    /* Read port */
    pin (ren_in) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "rclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "rclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }
    bus (raddr_in) {
      bus_type : address_bus;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "rclk";
        timing_type : setup_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
      timing () {
        related_pin : "rclk";
        timing_type : hold_rising;
        rise_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
        fall_constraint (pin_constraint) { values ("50.0, 50.0", "50.0, 50.0"); }
      }
    }
    bus (rdata_out) {
      bus_type : data_bus;
      direction : output;
      max_capacitance : 500.0;
      memory_read () {
        address : raddr_in;
      }
      timing () {
        related_pin : "rclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (access_delay) { values ("218.0, 218.0", "218.0, 218.0"); }
        cell_fall (access_delay) { values ("218.0, 218.0", "218.0, 218.0"); }
        rise_transition (output_slew) { values ("9.0, 227.0"); }
        fall_transition (output_slew) { values ("9.0, 227.0"); }
      }
    }
  }
}
