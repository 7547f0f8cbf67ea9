// Simulation model of the kit's clock gate: latch open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;
  reg notifier;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  // A violated check leaves the latch unknown until it next opens
  always @(notifier)
    enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;

  // The checks take no delayed signals, since the bench in Verilator reads
  // this model too and leaves specify blocks out. Without them a negative hold
  // limit cannot act, and any enable change within the setup limit before the
  // edge counts as a violation, which is stricter than the Liberty's window.
  // The conditions carry the kit's names, as the SDF does.
  wire adacond0, adacond1;

  assign adacond0 = ENA | (~ENA & SE);
  assign adacond1 = ~ENA & ~SE;

  specify
    if ((ENA) | (~ENA & SE))
      (CLK => GCLK) = 0;
    if ((~ENA & ~SE))
      (CLK => GCLK) = 0;
    ifnone (CLK => GCLK) = 0;
    $setuphold (posedge CLK &&& ~SE, posedge ENA &&& ~SE, 0, 0, notifier);
    $setuphold (posedge CLK &&& ~SE, negedge ENA &&& ~SE, 0, 0, notifier);
    $setuphold (posedge CLK, posedge ENA, 0, 0, notifier);
    $setuphold (posedge CLK, negedge ENA, 0, 0, notifier);
    $setuphold (posedge CLK &&& ~ENA, posedge SE &&& ~ENA, 0, 0, notifier);
    $setuphold (posedge CLK &&& ~ENA, negedge SE &&& ~ENA, 0, 0, notifier);
    $setuphold (posedge CLK, posedge SE, 0, 0, notifier);
    $setuphold (posedge CLK, negedge SE, 0, 0, notifier);
    $width (posedge CLK, 0, 0, notifier);
    $width (negedge CLK, 0, 0, notifier);
    $width (posedge CLK &&& adacond0, 0, 0, notifier);
    $width (negedge CLK &&& adacond0, 0, 0, notifier);
    $width (negedge CLK &&& adacond1, 0, 0, notifier);
  endspecify

endmodule
