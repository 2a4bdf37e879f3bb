// Core end of the APB link that turns each request into one register access.
module pca_apb_core (
  input  logic        clk,
  input  logic        rst,

  // LINK FROM THE PCLK SIDE
  input  logic        link_req,
  input  logic        link_null,
  input  logic        link_write,
  input  logic [11:0] link_addr,
  input  logic [31:0] link_wdata,
  output logic        link_ack,
  output logic        link_stale,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata
);

  logic req_sync;
  logic rst_previous;
  logic wait_low;                            // request not seen low since the reset began
  logic stale;                               // no null request answered since reset
  logic pending;                             // register access issued, answer next cycle
  logic take;
  logic answer_now;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (link_req),
    .q   (req_sync)
  );

  assign take = req_sync && !link_ack && !pending && !wait_low;
  assign answer_now = take && (link_null || stale);

  // SEEN LOW SINCE RESET
  // A low request seen while still in reset counts, so a null request raised before this side
  // leaves a long reset is still taken.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && !rst_previous) begin
      wait_low <= 1'b1;
    end else if (!req_sync) begin
      wait_low <= 1'b0;
    end
  end

  // HANDSHAKE
  // Until a null request has passed, a request is answered as stale without effect, because
  // the pclk side may have raised it before it saw this reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_ack <= 1'b0;
      stale <= 1'b1;
      pending <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      pending <= take && !answer_now;
      access_valid <= take && !answer_now;
      if (take && link_null) begin
        stale <= 1'b0;
      end
      if (pending || answer_now) begin
        link_ack <= 1'b1;
      end else if (!req_sync) begin
        link_ack <= 1'b0;
      end
    end
  end

  // ANSWER AND ACCESS CAPTURE
  // No reset here, so a core reset never changes what the pclk side may be sampling.
  always_ff @(posedge clk) begin
    if (take) begin
      link_stale <= stale && !link_null;
      access_write <= link_write;
      access_addr <= link_addr;
      access_wdata <= link_wdata;
    end
  end

endmodule
