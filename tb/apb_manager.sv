// APB3 manager driven by task calls from the testbench.
`timescale 1ns/1ps
module apb_manager (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  logic select;
  logic enable;
  int errors = 0;
  int wait_limit = 2000;
  realtime start_ns;
  realtime end_ns;

  // The bus drops at once when presetn falls
  assign psel = select & presetn;
  assign penable = enable & presetn;

  initial begin
    select = 1'b0;
    enable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // REQUESTS
  // Callers post one access at a time and wait for the answer, so the bus sequence exists once.
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic response_error;
  logic response_completed;
  int requests = 0;
  int responses = 0;

  initial begin
    forever begin
      wait (requests != responses);
      perform();
      responses = requests;
    end
  end

  task automatic perform();
    int waited;
    response_data = '0;
    response_error = 1'b0;
    response_completed = 1'b0;

    // Setup phase
    @(posedge pclk);
    start_ns = $realtime;
    if (!presetn) begin
      end_ns = $realtime;
      return;
    end
    select <= 1'b1;
    enable <= 1'b0;
    pwrite <= request_write;
    paddr <= request_address;
    pwdata <= request_data;

    // Access phase
    @(posedge pclk);
    enable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn || !select) begin
        break;
      end
      if (pready) begin
        response_data = prdata;
        response_error = pslverr;
        response_completed = 1'b1;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        errors++;
        $display("ERROR %0.3f ns apb: no PREADY for %0d cycles at address %03h", $realtime, waited, request_address);
        break;
      end
    end
    select <= 1'b0;
    enable <= 1'b0;
    end_ns = $realtime;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output logic completed);
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (responses == requests);
    read_data = response_data;
    error = response_error;
    completed = response_completed;
  endtask

  always @(negedge presetn) begin
    select <= 1'b0;
    enable <= 1'b0;
  end

endmodule
