// Simulation model of the 128x64 SRAM macro

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  // write port
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // read port, output held between reads
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // Report every access to the testbench's monitor. The model only
  // writes to the monitor and never reads it.
  import fa_sram_monitor_pkg::*;

  int monitor_id;

  initial monitor_id = sram_register($sformatf("%m"));

  always @(posedge clk) begin
    sram_clock(monitor_id, ce_in, we_in);
  end

endmodule
