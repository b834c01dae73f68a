library (inverter_only_xp33_SLVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.0875;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (INVxp33_ASAP7_75t_SL) {
    area : 0.0437;
    pin (A) {
      direction : input;
      capacitance : 0.4;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (NAND2xp33_ASAP7_75t_SL) {
    area : 0.0875;
    pin (A) {
      direction : input;
      capacitance : 0.4;
    }
    pin (B) {
      direction : input;
      capacitance : 0.4;
    }
    pin (Y) {
      direction : output;
      function : "(!(A * B))";
    }
  }
  cell (NAND2xp5_ASAP7_75t_SL) {
    area : 0.0875;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!(A * B))";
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
}
