library (latch_missing_at_tt_SLVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.0437;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (INVxp33_ASAP7_75t_SL) {
    area : 0.0437;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.2916;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DLLx1_ASAP7_75t_SL) {
    area : 0.2187;
    latch (IQ,IQN) {
      enable : "!CLK";
      data_in : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
}
