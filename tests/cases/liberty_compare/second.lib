library (tiny_typ) {
  comment : "test library";
  date : "second";
  revision : "1.1";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 1.0");
    index_2 ("0.01, 0.1");
  }
  lu_table_template (check_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.05, 0.5");
    index_2 ("0.05, 0.5");
  }
  lu_table_template (check_3x3) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.05, 0.275, 0.5");
    index_2 ("0.05, 0.275, 0.5");
  }
  cell (tiny_nand2) {
    area : 4.0;
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.080, 0.200", \
                  "0.150, 0.300");
        }
        cell_fall (delay_2x2) {
          values ("0.1125, 0.220", \
                  "0.170, 0.320");
        }
        rise_transition (delay_2x2) {
          values ("0.050, 0.400", "0.120, 0.500");
        }
        fall_transition (delay_2x2) {
          values ("0.040, 0.350", "0.110, 0.450");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.085, 0.205", "0.155, 0.305");
        }
        cell_fall (delay_2x2) {
          values ("0.105, 0.225", "0.175, 0.325");
        }
      }
    }
  }
  cell (tiny_dff) {
    area : 20.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.003;
    }
    pin (D) {
      direction : input;
      capacitance : 0.0015;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (check_3x3) {
          /* finer grid */
          values ("0.10, 0.11, 0.12", \
                  "0.12, 0.13, 0.14", \
                  "0.14, 0.15, 0.16");
        }
        fall_constraint (check_2x2) {
          values ("0.11, 0.13", "0.15, 0.17");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("-0.02, 0.01", "0.03, 0.05");
        }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("0.250, 0.400", "0.300, 0.450");
        }
        cell_fall (delay_2x2) {
          values ("0.260, 0.410", "0.310, 0.460");
        }
      }
    }
  }
}
