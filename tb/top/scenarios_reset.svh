  // bound reset checks, reported as they fire

  int reset_checks_reported = 0;

  initial begin
    #1000;
`ifdef FOUR_STATE
    note("reset checks are not bound in this simulator");
`else
    if (reset_check::bound == 0) fail("no reset check is bound to the design");
    else note($sformatf("%0d reset checks bound", reset_check::bound));
`endif
  end

  always @(posedge osc_clk)
    while (reset_checks_reported < reset_check::names.size()) begin
      fail($sformatf("reset assertion %s: %s", reset_check::names[reset_checks_reported],
                     reset_check::messages[reset_checks_reported]));
      reset_checks_reported++;
    end
