// Counts the accesses of one SRAM macro over the power window.
`timescale 1ns / 1ps

module sram_access_monitor (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);

  real    from_ns;
  real    to_ns;
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint read_writes = 0;
  longint idle = 0;
  longint flagged = 0;   // write or read flag without the enable
  logic   enable_held = 1'b0;
  logic   write_held = 1'b0;
  logic   read_held = 1'b0;

  initial
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
      $fatal(1, "sram_access_monitor: +power_from_ns and +power_to_ns are required");

  // The pins are taken at the falling edge, because a netlist's flops may
  // change them in the same step as the rising edge that they must meet.
  always @(negedge clock) begin
    enable_held <= enable;
    write_held <= write;
    read_held <= read;
  end

  always @(posedge clock)
    if ($realtime >= from_ns && $realtime <= to_ns) begin
      cycles++;
      case ({enable_held, write_held, read_held})
        3'b101:  reads++;
        3'b110:  writes++;
        3'b111:  read_writes++;
        3'b100:  idle++;
        3'b000:  ;
        default: flagged++;
      endcase
    end

  final
    $display("SRAM_ACCESS %m from_ns %0.3f to_ns %0.3f cycles %0d reads %0d writes %0d read_writes %0d idle %0d flagged %0d",
             from_ns, to_ns, cycles, reads, writes, read_writes, idle, flagged);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_monitor access_monitor (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
