/* two pins of the block's SS view, st_valid and st_ready, rescaled to ns and pF by hand for make view-arcs-fails */
library (wcb_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_37) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.04,0.08,0.16,0.301516");
    index_2("0.0100997,0.02304,0.09216,0.18432");
  }
  lu_table_template(template_39) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.04,0.08,0.16,0.301516");
    index_2("0.0100997,0.02304,0.04608,0.09216,0.18432");
  }
  lu_table_template(template_40) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.02,0.08,0.16,0.301516");
    index_2("0.0100997,0.02304,0.09216,0.18432");
  }
  lu_table_template(template_41) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.02,0.08,0.16,0.301516");
    index_2("0.0100997,0.02304,0.04608,0.09216,0.18432");
  }
  lu_table_template(template_42) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.005,0.01,0.02,0.04,0.08,0.16,0.301516");
    index_2("0,0.005,0.01,0.02,0.04,0.08,0.16,0.319858");
  }
  cell ("wcb") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0111908;
    }
    pin("st_ready") {
      direction : output;
      capacitance : 0.0100997;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_37) {
 values("0.63878,0.6662,0.79999,0.97589",\
 "0.64914,0.67656,0.81035,0.98625",\
 "0.65661,0.68404,0.81782,0.99373",\
 "0.66726,0.69468,0.82846,1.00437",\
 "0.68044,0.70786,0.84165,1.01755");
        }
        cell_fall(template_39) {
 values("0.64035,0.6638,0.70143,0.77467,0.91866",\
 "0.65071,0.67415,0.71179,0.78503,0.92902",\
 "0.65818,0.68163,0.71926,0.7925,0.9365",\
 "0.66883,0.69227,0.7299,0.80314,0.94714",\
 "0.68201,0.70546,0.74309,0.81633,0.96032");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_40) {
 values("0.65443,0.68187,0.81572,0.99169",\
 "0.66024,0.68768,0.82153,0.9975",\
 "0.67197,0.69941,0.83326,1.00923",\
 "0.68252,0.70995,0.84381,1.01978",\
 "0.69569,0.72313,0.85698,1.03295");
        }
        cell_fall(template_41) {
 values("0.65545,0.67889,0.71655,0.78982,0.93388",\
 "0.66126,0.6847,0.72236,0.79563,0.93969",\
 "0.67299,0.69642,0.73409,0.80736,0.95142",\
 "0.68354,0.70697,0.74464,0.81791,0.96197",\
 "0.69671,0.72014,0.75781,0.83108,0.97514");
        }
      }
    }
    pin("st_valid") {
      direction : input;
      capacitance : 0.0008148;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_42) {
 values("0.18995,0.18828,0.18661,0.18318,0.1759,0.16304,0.14449,0.11868",\
 "0.19147,0.1898,0.18813,0.18469,0.17742,0.16456,0.14601,0.1202",\
 "0.193,0.19133,0.18966,0.18622,0.17895,0.16609,0.14754,0.12173",\
 "0.19605,0.19438,0.19271,0.18928,0.182,0.16914,0.15059,0.12478",\
 "0.20072,0.19905,0.19738,0.19394,0.18667,0.1738,0.15526,0.12944",\
 "0.20837,0.2067,0.20503,0.20159,0.19432,0.18145,0.16291,0.13709",\
 "0.21944,0.21777,0.2161,0.21267,0.20539,0.19253,0.17398,0.14817",\
 "0.23328,0.23161,0.22993,0.2265,0.21923,0.20636,0.18781,0.162");
        }
        fall_constraint(template_42) {
 values("0.19133,0.18981,0.18827,0.18494,0.17789,0.16434,0.14338,0.11559",\
 "0.19285,0.19132,0.18979,0.18646,0.17941,0.16586,0.14489,0.11711",\
 "0.19438,0.19285,0.19132,0.18798,0.18093,0.16739,0.14642,0.11864",\
 "0.19743,0.19591,0.19438,0.19104,0.18399,0.17044,0.14948,0.12169",\
 "0.2021,0.20057,0.19904,0.1957,0.18865,0.1751,0.15414,0.12635",\
 "0.20975,0.20822,0.20669,0.20335,0.1963,0.18275,0.16179,0.134",\
 "0.22082,0.2193,0.21776,0.21443,0.20738,0.19383,0.17287,0.14508",\
 "0.23465,0.23313,0.2316,0.22826,0.22121,0.20766,0.1867,0.15891");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_42) {
 values("0.11459,0.11644,0.11829,0.12209,0.13012,0.14433,0.16483,0.19339",\
 "0.11323,0.11507,0.11692,0.12072,0.12876,0.14297,0.16346,0.19202",\
 "0.11184,0.11369,0.11554,0.11934,0.12737,0.14158,0.16208,0.19064",\
 "0.10908,0.11093,0.11277,0.11657,0.12461,0.13882,0.15932,0.18787",\
 "0.10475,0.1066,0.10845,0.11225,0.12028,0.13449,0.15499,0.18355",\
 "0.09765,0.0995,0.10134,0.10514,0.11318,0.12739,0.14789,0.17644",\
 "0.08754,0.08939,0.09124,0.09503,0.10307,0.11728,0.13778,0.16634",\
 "0.07502,0.07686,0.07871,0.08251,0.09054,0.10476,0.12525,0.15381");
        }
        fall_constraint(template_42) {
 values("0.10228,0.10397,0.10566,0.10935,0.11714,0.13209,0.15522,0.18588",\
 "0.10091,0.1026,0.1043,0.10799,0.11577,0.13072,0.15386,0.18452",\
 "0.09953,0.10122,0.10291,0.1066,0.11439,0.12934,0.15247,0.18313",\
 "0.09677,0.09846,0.10015,0.10384,0.11163,0.12657,0.14971,0.18037",\
 "0.09244,0.09413,0.09582,0.09951,0.1073,0.12225,0.14538,0.17604",\
 "0.08534,0.08703,0.08872,0.09241,0.1002,0.11514,0.13828,0.16894",\
 "0.07523,0.07692,0.07861,0.0823,0.09009,0.10504,0.12817,0.15883",\
 "0.0627,0.06439,0.06608,0.06977,0.07756,0.09251,0.11565,0.1463");
        }
      }
    }
  }
}
