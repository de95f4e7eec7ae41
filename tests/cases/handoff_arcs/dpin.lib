/* ---------------------------------------------------------------------------
   dpin.lib    Model of the arc case, ts_ready without an arc
   --------------------------------------------------------------------------- */
library (dpin_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  cell (dpin) {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("ts_ready") {
      direction : input;
      capacitance : 0.5;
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
    pin("axil_bresp[0]") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
