/* Zaruma-FTE PLL timing model, FF */
library (fte_pll_ff) {
  comment : "PLL black box with pin loads and no timing arcs";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_PLL, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  power_lut_template (fte_pll_energy_template) {
    variable_1 : input_transition_time;
    index_1 ("5, 320");
  }

  type (fte_pll_div_word) {
    base_type : array;
    data_type : bit;
    bit_width : 24;
    bit_from : 23;
    bit_to : 0;
    downto : true;
  }

  cell (fte_pll) {
    area : 1280;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* Bias and loop filter leakage only. The 3.5 mW of the oscillator is given to sign-off separately. */
    cell_leakage_power : 4000000;

    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    /* reference clock */
    pin (ref_in) {
      direction : input;
      clock : true;
      capacitance : 1.30;
      max_transition : 100;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("2.40, 2.40");
        }
        fall_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("2.40, 2.40");
        }
      }
    }

    /* output clock, defined as a clock source in the SDC */
    pin (clk_out) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* lock flag, asynchronous to every clock */
    pin (lock) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* quasi-static controls, bounded by set_max_delay in the SDC */
    bus (div_word) {
      bus_type : fte_pll_div_word;
      direction : input;
      capacitance : 0.65;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
    pin (pll_enable) {
      direction : input;
      capacitance : 0.65;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("0.12, 0.12");
        }
        fall_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("0.12, 0.12");
        }
      }
    }
    pin (pll_reset) {
      direction : input;
      capacitance : 0.65;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("0.12, 0.12");
        }
        fall_power (fte_pll_energy_template) {
          index_1 ("5, 320");
          values ("0.12, 0.12");
        }
      }
    }
  }
}
