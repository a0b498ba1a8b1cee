library (wcb_ss) {
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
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
