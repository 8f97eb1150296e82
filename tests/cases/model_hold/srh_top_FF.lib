/* Timing model with one register-port input that misses hold without a driver */
library (srh_top_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  type ("reg_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }

  cell ("srh_top") {
    area : 1.0;
    is_macro_cell : true;
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 16.0;
    }
    bus("reg_wdata") {
      bus_type : reg_wdata;
      direction : input;
      capacitance : 15.0;
    pin("reg_wdata[21]") {
      direction : input;
      capacitance : 15.0;
      timing() {
        related_pin : "clk_reg";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("180.0");
        }
        fall_constraint(scalar) {
          values("180.0");
        }
      }
      timing() {
        related_pin : "clk_reg";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
        fall_constraint(scalar) {
          values("-100.0");
        }
      }
    }
    }
  }
}
