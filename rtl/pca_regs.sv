// Core register file with job descriptors, commands, interrupts and status.
module pca_regs (
  input  logic        clk,
  input  logic        rst,

  // ACCESS FROM THE BRIDGE
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // POINT ENGINE
  output logic [11:0] point_count,
  output logic [9:0]  centroid_count,
  output logic [31:0] point_base,
  output logic [31:0] cent_base,
  output logic [31:0] group_radius,
  output logic [9:0]  group_centroids,
  output logic [9:0]  group_search,
  output logic [5:0]  group_k,
  output logic [31:0] list_base,
  output logic        load_sample_start,
  output logic        group_start,
  input  logic        point_busy,
  input  logic        point_done,
  input  logic [31:0] perf_sample_cycles,

  // ENCODE JOB
  output logic [9:0]  encode_centroids,
  output logic [5:0]  encode_k,
  output logic [5:0]  c_in,
  output logic [6:0]  c_out,
  output logic [4:0]  shift,
  output logic [31:0] encode_list_base,
  output logic [31:0] feature_base,
  output logic [31:0] weight_base,
  output logic [31:0] output_base,
  output logic        encode_start,
  input  logic        encode_busy,
  input  logic        encode_done,
  input  logic        encode_aborted,
  input  logic [31:0] perf_encode_cycles,
  input  logic [31:0] perf_fetch_requests,
  input  logic [31:0] perf_fetch_merges,

  // AXI
  output logic [3:0]  axi_cache,
  output logic [2:0]  axi_prot,
  output logic [3:0]  axi_qos,
  input  logic        axi_error,

  // POWER
  output logic        power_on,
  input  logic [2:0]  power_state,
  input  logic        vdds_good_sync,
  input  logic        vdds_req,
  input  logic        power_done,

  output logic        irq
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_POINT_CMD = 12'h010;
  localparam logic [11:0] ADDR_POINT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_CENTROID_COUNT = 12'h018;
  localparam logic [11:0] ADDR_POINT_BASE = 12'h01C;
  localparam logic [11:0] ADDR_CENT_BASE = 12'h020;
  localparam logic [11:0] ADDR_GROUP_RADIUS = 12'h024;
  localparam logic [11:0] ADDR_GROUP_CENTROIDS = 12'h028;
  localparam logic [11:0] ADDR_GROUP_SEARCH = 12'h02C;
  localparam logic [11:0] ADDR_GROUP_K = 12'h030;
  localparam logic [11:0] ADDR_LIST_BASE = 12'h034;
  localparam logic [11:0] ADDR_ENCODE_CMD = 12'h040;
  localparam logic [11:0] ADDR_ENCODE_CENTROIDS = 12'h044;
  localparam logic [11:0] ADDR_ENCODE_K = 12'h048;
  localparam logic [11:0] ADDR_ENCODE_SHAPE = 12'h04C;
  localparam logic [11:0] ADDR_ENCODE_LIST_BASE = 12'h050;
  localparam logic [11:0] ADDR_FEATURE_BASE = 12'h054;
  localparam logic [11:0] ADDR_WEIGHT_BASE = 12'h058;
  localparam logic [11:0] ADDR_OUTPUT_BASE = 12'h05C;
  localparam logic [11:0] ADDR_AXI_ATTR = 12'h060;
  localparam logic [11:0] ADDR_PERF_SAMPLE_CYCLES = 12'h070;
  localparam logic [11:0] ADDR_PERF_ENCODE_CYCLES = 12'h074;
  localparam logic [11:0] ADDR_PERF_FETCH_REQUESTS = 12'h078;
  localparam logic [11:0] ADDR_PERF_FETCH_MERGES = 12'h07C;
  localparam logic [11:0] ADDR_POWER_CTRL = 12'h080;
  localparam logic [11:0] ADDR_POWER_STATUS = 12'h084;

  localparam logic [31:0] ID_VALUE = 32'h5043_4131;
  localparam logic [1:0]  OP_LOAD_SAMPLE = 2'd1;
  localparam logic [1:0]  OP_GROUP = 2'd2;
  localparam logic [2:0]  POWER_STATE_ON = 3'd3;

  // STORED FIELDS
  logic [4:0]  irq_status;                    // point_done, encode_done, encode_aborted, power_done, axi_error
  logic [4:0]  irq_enable;
  logic [27:0] point_base_field;
  logic [27:0] cent_base_field;
  logic [25:0] list_base_field;
  logic [25:0] encode_list_base_field;
  logic [26:0] feature_base_field;
  logic [27:0] weight_base_field;
  logic [27:0] output_base_field;

  assign point_base = {point_base_field, 4'b0};
  assign cent_base = {cent_base_field, 4'b0};
  assign list_base = {list_base_field, 6'b0};
  assign encode_list_base = {encode_list_base_field, 6'b0};
  assign feature_base = {feature_base_field, 5'b0};
  assign weight_base = {weight_base_field, 4'b0};
  assign output_base = {output_base_field, 4'b0};

  // COMMAND LEGALITY
  // The checks are registered a cycle behind the fields. The bridge delivers at most one access
  // every few cycles, so a command never meets a value written the cycle before.
  logic sample_legal;
  logic group_legal;
  logic encode_legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_legal <= 1'b0;
      group_legal <= 1'b0;
      encode_legal <= 1'b0;
    end else begin
      sample_legal <= point_count >= 12'd2 && point_count <= 12'd2048
                      && centroid_count >= 10'd1 && centroid_count <= 10'd512
                      && {2'b0, centroid_count} <= point_count;
      group_legal <= group_centroids >= 10'd1 && group_centroids <= centroid_count
                     && group_search <= centroid_count
                     && (group_search == 10'd0 || group_search >= group_centroids)
                     && group_k >= 6'd1 && group_k <= 6'd32;
      encode_legal <= encode_centroids >= 10'd1 && encode_centroids <= 10'd512
                      && encode_k >= 6'd1 && encode_k <= 6'd32
                      && c_in[2:0] == 3'd0 && c_in != 6'd0 && c_in <= 6'd32
                      && c_out[3:0] == 4'd0 && c_out != 7'd0 && c_out <= 7'd64
                      && shift <= 5'd23;
    end
  end

  // ACCESS DECODE
  logic        write_access;
  logic        mapped;
  logic        read_only;
  logic        point_locked;
  logic        encode_locked;
  logic        command_refused;
  logic        write_error;
  logic        write_allowed;
  logic [31:0] read_value;

  assign write_access = access_valid && access_write;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    point_locked = 1'b0;
    encode_locked = 1'b0;
    command_refused = 1'b0;
    read_value = '0;
    case (access_addr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = {25'b0, power_state, 1'b0, irq_status[4], encode_busy, point_busy};
      end
      ADDR_IRQ_STATUS: begin
        read_value = {27'b0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {27'b0, irq_enable};
      end
      ADDR_POINT_CMD: begin
        case (access_wdata[1:0])
          OP_LOAD_SAMPLE: command_refused = point_busy || !sample_legal;
          OP_GROUP: command_refused = point_busy || !sample_legal || !group_legal;
          default: command_refused = 1'b1;
        endcase
      end
      ADDR_POINT_COUNT: begin
        point_locked = 1'b1;
        read_value = {20'b0, point_count};
      end
      ADDR_CENTROID_COUNT: begin
        point_locked = 1'b1;
        read_value = {22'b0, centroid_count};
      end
      ADDR_POINT_BASE: begin
        point_locked = 1'b1;
        read_value = point_base;
      end
      ADDR_CENT_BASE: begin
        point_locked = 1'b1;
        read_value = cent_base;
      end
      ADDR_GROUP_RADIUS: begin
        point_locked = 1'b1;
        read_value = group_radius;
      end
      ADDR_GROUP_CENTROIDS: begin
        point_locked = 1'b1;
        read_value = {22'b0, group_centroids};
      end
      ADDR_GROUP_SEARCH: begin
        point_locked = 1'b1;
        read_value = {22'b0, group_search};
      end
      ADDR_GROUP_K: begin
        point_locked = 1'b1;
        read_value = {26'b0, group_k};
      end
      ADDR_LIST_BASE: begin
        point_locked = 1'b1;
        read_value = list_base;
      end
      ADDR_ENCODE_CMD: begin
        command_refused = !access_wdata[0] || encode_busy || !encode_legal || power_state != POWER_STATE_ON;
      end
      ADDR_ENCODE_CENTROIDS: begin
        encode_locked = 1'b1;
        read_value = {22'b0, encode_centroids};
      end
      ADDR_ENCODE_K: begin
        encode_locked = 1'b1;
        read_value = {26'b0, encode_k};
      end
      ADDR_ENCODE_SHAPE: begin
        encode_locked = 1'b1;
        read_value = {11'b0, shift, 1'b0, c_out, 2'b0, c_in};
      end
      ADDR_ENCODE_LIST_BASE: begin
        encode_locked = 1'b1;
        read_value = encode_list_base;
      end
      ADDR_FEATURE_BASE: begin
        encode_locked = 1'b1;
        read_value = feature_base;
      end
      ADDR_WEIGHT_BASE: begin
        encode_locked = 1'b1;
        read_value = weight_base;
      end
      ADDR_OUTPUT_BASE: begin
        encode_locked = 1'b1;
        read_value = output_base;
      end
      ADDR_AXI_ATTR: begin
        read_value = {20'b0, axi_qos, 1'b0, axi_prot, axi_cache};
      end
      ADDR_PERF_SAMPLE_CYCLES: begin
        read_only = 1'b1;
        read_value = perf_sample_cycles;
      end
      ADDR_PERF_ENCODE_CYCLES: begin
        read_only = 1'b1;
        read_value = perf_encode_cycles;
      end
      ADDR_PERF_FETCH_REQUESTS: begin
        read_only = 1'b1;
        read_value = perf_fetch_requests;
      end
      ADDR_PERF_FETCH_MERGES: begin
        read_only = 1'b1;
        read_value = perf_fetch_merges;
      end
      ADDR_POWER_CTRL: begin
        read_value = {31'b0, power_on};
      end
      ADDR_POWER_STATUS: begin
        read_only = 1'b1;
        read_value = {27'b0, vdds_req, vdds_good_sync, power_state};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign write_error = !mapped || read_only || command_refused || (point_locked && point_busy) || (encode_locked && encode_busy);
  assign write_allowed = write_access && !write_error;

  // RESPONSE
  // Held until the next access, so the bridge can sample it from the other clock.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_write) begin
        access_rdata <= '0;
        access_error <= write_error;
      end else begin
        access_rdata <= read_value;
        access_error <= !mapped;
      end
    end
  end

  // CONFIGURATION FIELDS
  always_ff @(posedge clk) begin
    if (rst) begin
      point_count <= '0;
      centroid_count <= '0;
      point_base_field <= '0;
      cent_base_field <= '0;
      group_radius <= '0;
      group_centroids <= '0;
      group_search <= '0;
      group_k <= '0;
      list_base_field <= '0;
      encode_centroids <= '0;
      encode_k <= '0;
      c_in <= '0;
      c_out <= '0;
      shift <= '0;
      encode_list_base_field <= '0;
      feature_base_field <= '0;
      weight_base_field <= '0;
      output_base_field <= '0;
      axi_cache <= 4'd2;
      axi_prot <= '0;
      axi_qos <= '0;
      irq_enable <= '0;
      power_on <= 1'b0;
    end else if (write_allowed) begin
      case (access_addr)
        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[4:0];
        ADDR_POINT_COUNT: point_count <= access_wdata[11:0];
        ADDR_CENTROID_COUNT: centroid_count <= access_wdata[9:0];
        ADDR_POINT_BASE: point_base_field <= access_wdata[31:4];
        ADDR_CENT_BASE: cent_base_field <= access_wdata[31:4];
        ADDR_GROUP_RADIUS: group_radius <= access_wdata;
        ADDR_GROUP_CENTROIDS: group_centroids <= access_wdata[9:0];
        ADDR_GROUP_SEARCH: group_search <= access_wdata[9:0];
        ADDR_GROUP_K: group_k <= access_wdata[5:0];
        ADDR_LIST_BASE: list_base_field <= access_wdata[31:6];
        ADDR_ENCODE_CENTROIDS: encode_centroids <= access_wdata[9:0];
        ADDR_ENCODE_K: encode_k <= access_wdata[5:0];
        ADDR_ENCODE_SHAPE: begin
          c_in <= access_wdata[5:0];
          c_out <= access_wdata[14:8];
          shift <= access_wdata[20:16];
        end
        ADDR_ENCODE_LIST_BASE: encode_list_base_field <= access_wdata[31:6];
        ADDR_FEATURE_BASE: feature_base_field <= access_wdata[31:5];
        ADDR_WEIGHT_BASE: weight_base_field <= access_wdata[31:4];
        ADDR_OUTPUT_BASE: output_base_field <= access_wdata[31:4];
        ADDR_AXI_ATTR: begin
          axi_cache <= access_wdata[3:0];
          axi_prot <= access_wdata[6:4];
          axi_qos <= access_wdata[11:8];
        end
        ADDR_POWER_CTRL: power_on <= access_wdata[0];
        default: begin
        end
      endcase
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      load_sample_start <= 1'b0;
      group_start <= 1'b0;
      encode_start <= 1'b0;
    end else begin
      load_sample_start <= write_allowed && access_addr == ADDR_POINT_CMD && access_wdata[1:0] == OP_LOAD_SAMPLE;
      group_start <= write_allowed && access_addr == ADDR_POINT_CMD && access_wdata[1:0] == OP_GROUP;
      encode_start <= write_allowed && access_addr == ADDR_ENCODE_CMD;
    end
  end

  // INTERRUPTS
  // An event in the cycle of a clearing write stays set, so no completion is lost.
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {axi_error, power_done, encode_aborted, encode_done, point_done};
  assign irq_clear = write_allowed && access_addr == ADDR_IRQ_STATUS ? access_wdata[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
