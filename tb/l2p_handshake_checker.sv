// Valid/ready rule on a response port

module l2p_handshake_checker #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             enable,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data,
  input string            name
);

  // valid holds with stable data until ready
  assert property (@(posedge clk) disable iff (!enable) valid && !ready |=> valid && $stable(data))
    else $error("%s dropped or changed before it was taken", name);

  // no unknown valid once the block is out of reset
  assert property (@(posedge clk) disable iff (!enable) !$isunknown(valid))
    else $error("%s valid is unknown", name);

endmodule
