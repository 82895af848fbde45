// Feedback port registers, skid buffer and FIFO write control in clk_fec.
module sdm_fb_port
  import sdm_pkg::*;
(
  input  logic                      clk_fec,
  input  logic                      fec_ready_rst,
  input  logic                      fec_rst,
  input  logic                      adapt_rst,
  input  logic                      fb_valid,
  input  logic [FEEDBACK_WIDTH-1:0] fb_data,
  output logic                      fb_ready,
  input  logic [3:0]                queue_used,
  output logic                      push,
  output logic [FEEDBACK_WIDTH-1:0] push_data
);

  logic                      ready;
  logic                      port_valid;
  logic [FEEDBACK_WIDTH-1:0] port_data;
  logic                      skid_valid;
  logic [FEEDBACK_WIDTH-1:0] skid_data;
  logic                      queue_full;
  logic                      skid_load;
  logic                      skid_valid_next;
  logic                      port_valid_next;
  logic [3:0]                held_next;      // items held after this edge
  logic                      adapt_rst_fec;

  // PORT REGISTERS
  assign port_valid_next = fb_valid & ready;
  assign fb_ready = ready;

  always_ff @(posedge clk_fec) begin
    port_data <= fb_data;
  end

  // SKID BUFFER AND PUSH
  assign queue_full = queue_used[3];
  assign push = (skid_valid | port_valid) & !queue_full;
  assign push_data = skid_valid ? skid_data : port_data;
  assign skid_load = port_valid & (skid_valid | queue_full);
  assign skid_valid_next = skid_load | (skid_valid & queue_full);

  always_ff @(posedge clk_fec) begin
    if (fec_rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk_fec) begin
    if (skid_load)
      skid_data <= port_data;
  end

  // READY
  // The FIFO and the skid buffer hold nine items. Ready stays high only while
  // every item held after this edge and one more arriving at the next fit, and
  // the writer's view of the FIFO is never below its true fill. An item is
  // counted as arriving on every edge where ready is high, so that fb_valid
  // stays out of the count.
  sdm_sync u_adapt_sync (
    .clk(clk_fec),
    .d  (adapt_rst),
    .q  (adapt_rst_fec)
  );

  assign held_next = queue_used + 4'(push) + 4'(skid_valid_next) + 4'(ready);

  always_ff @(posedge clk_fec) begin
    if (fec_ready_rst || fec_rst || adapt_rst_fec)
      ready <= 1'b0;
    else
      ready <= (held_next <= 4'd8);
  end

endmodule
