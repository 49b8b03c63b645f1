// Core side of the enable crossing and the settle handshake.
// The handshake is four-phase: the acknowledge rises once the core has settled at the enable that it sees, and
// stays high until the request falls, so each request is acknowledged exactly once. The fabric keeps its request
// through a core reset, so the request synchronizer and the acknowledge take no core reset. After the reset the
// acknowledge waits until the enable synchronizer holds the fabric's value again.
module mlsd_enable_core (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_fabric,
  input  logic req_fabric,
  input  logic settled,
  output logic enable,
  output logic ack
);

  logic       req_sync;
  logic       req;
  logic [1:0] enable_filled;
  logic       enable_current;

  mlsd_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_fabric),
    .q     (enable)
  );

  mlsd_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_fabric),
    .q     (req_sync)
  );

  // enable synchronizer refilled after the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_filled <= 2'b00;
    end else begin
      enable_filled <= {enable_filled[0], 1'b1};
    end
  end

  assign enable_current = enable_filled[1];

  // The extra request flop makes sure the synchronized enable is current before the request is seen.
  always_ff @(posedge clk) begin
    req <= req_sync;
    ack <= req && (ack || (enable_current && settled));
  end

endmodule
