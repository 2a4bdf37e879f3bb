// APB3 slave on pclk that forwards each access to the core over a request/acknowledge link.
module pca_apb_bridge (
  input  logic        clk,                   // pclk
  input  logic        rst,                   // presetn through its synchronizer
  input  logic        core_rst,              // rst_n through a synchronizer on pclk
  input  logic        link_rst,              // core_rst held until the core has left its reset

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // LINK TO THE CORE
  output logic        link_req,
  output logic [1:0]  link_tag,
  output logic        link_null,
  output logic        link_write,
  output logic [11:0] link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_ack,
  input  logic [1:0]  link_ack_tag,
  input  logic        link_stale,
  input  logic [31:0] link_rdata,
  input  logic        link_error
);

  localparam logic [1:0] LINK_SETTLE = 2'd0;
  localparam logic [1:0] LINK_IDLE = 2'd1;
  localparam logic [1:0] LINK_WAIT = 2'd2;

  // Tag 0 marks the first null request after a core reset; the others cycle 1, 2, 3.
  localparam logic [1:0] TAG_RESYNC = 2'd0;

  logic [1:0] link_state;
  logic       ack_sync;
  logic       matched;
  logic       answered;
  logic       repeat_request;                // raise the refused request again, unchanged
  logic       resync;                        // the next request must be a null request
  logic       fresh;                         // no request raised since the core reset
  logic       access_phase;
  logic       forwarded;                     // the APB access owns the request in flight
  logic       launch;
  logic       raise;
  logic [1:0] next_tag;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (link_ack),
    .q   (ack_sync)
  );

  // ANSWER MATCHING
  // The core echoes the tag of the request it answers. An acknowledge with another tag answers a
  // request that a core reset cut short, so it is refused and the request is raised again.
  assign matched = link_ack_tag == link_tag;
  assign answered = link_state == LINK_WAIT && ack_sync && matched;
  assign access_phase = psel && penable && !pready;
  assign launch = access_phase && !rst && !forwarded && !resync && !repeat_request && link_state == LINK_IDLE;
  assign raise = link_state == LINK_IDLE && (repeat_request || resync || launch);
  assign next_tag = fresh ? TAG_RESYNC : link_tag == 2'd3 ? 2'd1 : link_tag + 2'd1;

  // LINK
  // Only the core reset clears the link, so presetn alone never cuts a request in flight.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      link_state <= LINK_SETTLE;
      link_req <= 1'b0;
      repeat_request <= 1'b0;
    end else begin
      case (link_state)
        LINK_SETTLE: begin
          if (!ack_sync) begin
            link_state <= LINK_IDLE;
          end
        end
        LINK_IDLE: begin
          if (raise) begin
            link_req <= 1'b1;
            repeat_request <= 1'b0;
            link_state <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (ack_sync) begin
            link_req <= 1'b0;
            repeat_request <= !matched;
            link_state <= LINK_SETTLE;
          end
        end
        default: begin
          link_req <= 1'b0;
          link_state <= LINK_SETTLE;
        end
      endcase
    end
  end

  // RESYNC AFTER A CORE RESET
  // After its reset the core performs nothing until it has answered a null request, which this
  // side sends once the core has left its reset. A request raised before that is answered as
  // stale and has no effect, and any stale answer asks for another null request.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      resync <= 1'b1;
      fresh <= 1'b1;
    end else begin
      if (answered) begin
        resync <= link_stale;
      end
      if (raise) begin
        fresh <= 1'b0;
      end
    end
  end

  // REQUEST PAYLOAD
  // The payload changes only as a new request is raised and stays stable until the next one.
  always_ff @(posedge clk) begin
    if (raise && !repeat_request) begin
      link_tag <= next_tag;
      link_null <= resync;
      link_write <= pwrite;
      link_addr <= paddr;
      link_wdata <= pwdata;
    end
  end

  // APB RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      forwarded <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      // A link reset cuts the request in flight, so its access ends with an error
      if (core_rst || (link_rst && forwarded)) begin
        forwarded <= 1'b0;
        if (access_phase) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end else if (forwarded && answered) begin
        forwarded <= 1'b0;
        pready <= 1'b1;
        pslverr <= link_error || link_stale;
        prdata <= link_error || link_stale ? '0 : link_rdata;
      end else if (launch) begin
        forwarded <= 1'b1;
      end
    end
  end

endmodule
