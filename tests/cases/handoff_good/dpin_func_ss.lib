/* ---------------------------------------------------------------------------
   dpin_func_ss.lib    Timing model of the stand-in block, slow corner
   --------------------------------------------------------------------------- */
library (dpin_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  cell ("dpin") {
    area : 640.0;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.000");
        }
        cell_fall(scalar) {
          values("100.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.000");
        }
        cell_fall(scalar) {
          values("150.000");
        }
      }
    }
    pin("rx_clk0") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("80.000");
        }
        cell_fall(scalar) {
          values("80.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.000");
        }
        cell_fall(scalar) {
          values("120.000");
        }
      }
    }
    pin("rx_valid0") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "rx_clk0";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.000");
        }
        fall_constraint(scalar) {
          values("-40.000");
        }
      }
      timing() {
        related_pin : "rx_clk0";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.000");
        }
        fall_constraint(scalar) {
          values("60.000");
        }
      }
    }
    pin("rx_clk1") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("80.000");
        }
        cell_fall(scalar) {
          values("80.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.000");
        }
        cell_fall(scalar) {
          values("120.000");
        }
      }
    }
    pin("rx_valid1") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "rx_clk1";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.000");
        }
        fall_constraint(scalar) {
          values("-40.000");
        }
      }
      timing() {
        related_pin : "rx_clk1";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.000");
        }
        fall_constraint(scalar) {
          values("60.000");
        }
      }
    }
    pin("rx_clk2") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("80.000");
        }
        cell_fall(scalar) {
          values("80.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.000");
        }
        cell_fall(scalar) {
          values("120.000");
        }
      }
    }
    pin("rx_valid2") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "rx_clk2";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.000");
        }
        fall_constraint(scalar) {
          values("-40.000");
        }
      }
      timing() {
        related_pin : "rx_clk2";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.000");
        }
        fall_constraint(scalar) {
          values("60.000");
        }
      }
    }
    pin("rx_clk3") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("80.000");
        }
        cell_fall(scalar) {
          values("80.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.000");
        }
        cell_fall(scalar) {
          values("120.000");
        }
      }
    }
    pin("rx_valid3") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "rx_clk3";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.000");
        }
        fall_constraint(scalar) {
          values("-40.000");
        }
      }
      timing() {
        related_pin : "rx_clk3";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.000");
        }
        fall_constraint(scalar) {
          values("60.000");
        }
      }
    }
    pin("ts_ready") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-30.000");
        }
        fall_constraint(scalar) {
          values("-30.000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("50.000");
        }
        fall_constraint(scalar) {
          values("50.000");
        }
      }
    }
    pin("ts_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("250.000");
        }
        cell_fall(scalar) {
          values("250.000");
        }
        rise_transition(scalar) {
          values("20.000");
        }
        fall_transition(scalar) {
          values("20.000");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    pg_pin(VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin(VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[7]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[6]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[5]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[4]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[3]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[2]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
      pin("scan_in[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-30.000");
          }
          fall_constraint(scalar) {
            values("-30.000");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("50.000");
          }
          fall_constraint(scalar) {
            values("50.000");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[7]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[6]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[5]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[4]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[3]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[2]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[1]") {
        direction : output;
        capacitance : 0.5;
      }
      pin("scan_out[0]") {
        direction : output;
        capacitance : 0.5;
      }
    }
  }
}
