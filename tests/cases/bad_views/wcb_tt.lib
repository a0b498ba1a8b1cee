library (wcb_tt) {
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  cell ("wcb") {
    pin ("clk") {
      direction : input;
    }
    pin ("st_valid") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
  }
}
