/* ========================================================================= */
/* handoff_slow_as_fast.lib : fast view holding the slow corner's times     */
/* ========================================================================= */
/* expect: liberty fast */

library (maritime_cmb12_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("maritime_cmb12") {
    pin("clk_main") {
      direction : input;
      clock : true;
      capacitance : 0.0098;
    }
    pin("dac_valid") {
      direction : output;
      timing() {
        related_pin : "clk_main";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("3.3542");
        }
        cell_fall(scalar) {
          values("3.3776");
        }
      }
    }
  }
}
