`timescale 1ns/1ps

module tb_transport_wire #(
  parameter realtime DELAY = 1.0
) (
  input  logic d,
  output logic q
);

  initial q = 1'b0;

  task automatic deliver(input logic value);
    #(DELAY);
    q = value;
  endtask

  // Each change is delivered by its own process. Verilator suspends an always
  // block on an intra-assignment delay and would lose a change made meanwhile.
  always begin
    @(d);
    fork
      deliver(d);
    join_none
  end

endmodule
