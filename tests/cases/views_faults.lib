/* Planted fault: the rise setup arc of rb_in[0] is 250 ps above the port report. */
library (stim_ss_100C_1v60) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 1.60;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050,  0.10000");
  }

  cell ("stim") {
    area : 13200.000 
    is_macro_cell : true;
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0049;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("5.90000");
        }
        cell_fall(scalar) {
          values("5.50000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("7.20000");
        }
        cell_fall(scalar) {
          values("6.40000");
        }
      }
    }
    pin("row_tdata[0]") {
      direction : input;
      capacitance : 0.0043;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.20000");
        }
        fall_constraint(scalar) {
          values("-1.10000");
        }
      }
    }
    pin("row_tready") {
      direction : output;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("8.01000,8.01000");
        }
        cell_fall(template_1) {
          values("7.91000,7.91000");
        }
      }
    }
    pin("rb_out[0]") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("4.55000,4.55000");
        }
        cell_fall(template_1) {
          values("4.45000,4.45000");
        }
      }
    }
    pin("pat_data[0]") {
      direction : output;
      capacitance : 0.0100;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050,  0.10000");
          values("4.20000,4.22000");
        }
        cell_fall(template_1) {
          index_1("0.00050,  0.10000");
          values("4.10000,4.12000");
        }
      }
    }
    pin("pat_ready") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.50000");
        }
        fall_constraint(scalar) {
          values("-0.60000");
        }
      }
    }
    pin("rb_in[0]") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-3.75000");
        }
        fall_constraint(scalar) {
          values("-3.90000");
        }
      }
    }
    pin("web_enc_a") {
      direction : input;
      capacitance : 0.0020;
    }
  }
}
