// Core end of the APB link that turns each request into one register access.
module pca_apb_core (
  input  logic        clk,
  input  logic        rst,

  // LINK FROM THE PCLK SIDE
  input  logic        link_req,
  input  logic [1:0]  link_tag,
  input  logic        link_null,
  input  logic        link_write,
  input  logic [11:0] link_addr,
  input  logic [31:0] link_wdata,
  output logic        link_ack,
  output logic [1:0]  link_ack_tag,
  output logic        link_stale,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata
);

  logic       req_sync;
  logic       stale;                         // no null request answered since reset
  logic       pending;                       // register access issued, answer next cycle
  logic [1:0] taken_tag;
  logic       take;
  logic       answer_now;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (link_req),
    .q   (req_sync)
  );

  // A request still high after this side's reset is taken again and answered as stale, since
  // its first answer, if any, was lost with the reset.
  assign take = req_sync && !link_ack && !pending && !rst;
  assign answer_now = take && (link_null || stale);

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
  // No reset here, so a core reset never changes what the pclk side may be sampling. The echoed
  // tag changes with the acknowledge's rise, when the answer is complete.
  always_ff @(posedge clk) begin
    if (take) begin
      taken_tag <= link_tag;
      link_stale <= stale && !link_null;
      access_write <= link_write;
      access_addr <= link_addr;
      access_wdata <= link_wdata;
    end
    if (answer_now) begin
      link_ack_tag <= link_tag;
    end else if (pending && !rst) begin
      link_ack_tag <= taken_tag;
    end
  end

endmodule
