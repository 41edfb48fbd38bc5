library (eco_cells) {
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (AO21x1) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (TIELOx1) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFHQNx1) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (SDFHx1) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
}
