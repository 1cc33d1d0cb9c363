// ----------------------------------------------------------------------------
// gdc_tb_ahb_master.sv    AHB-Lite master for register access
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gdc_tb_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // gap: cycles from this address phase to the next one of its group, 0 on the last
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [3:0]  gap;
  } request_t;

  request_t    requests[$];
  int          submitted   = 0;
  int          completed   = 0;
  logic [31:0] read_data[int];
  bit          responded_error[int];
  int          error_cycles[int];
  int          errors      = 0;
  int          wait_cycles = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t ns ahb: %s", $realtime, text);
  endfunction

  // Queued transfers start at the next edge; the result is found by ticket
  function automatic int submit(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size, input int gap);
    request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.size    = size;
    request.gap     = 4'(gap);
    requests.push_back(request);
    submitted++;
    return submitted - 1;
  endfunction

  task automatic wait_done(input int ticket);
    while (completed <= ticket) @(posedge clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int ticket;
    ticket = submit(1'b1, address, data, 3'd2, 0);
    wait_done(ticket);
    if (responded_error[ticket]) fail($sformatf("write %h: ERROR response", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = submit(1'b0, address, 32'd0, 3'd2, 0);
    wait_done(ticket);
    data = read_data[ticket];
    if (responded_error[ticket]) fail($sformatf("read %h: ERROR response", address));
    if ($isunknown(data))        fail($sformatf("read %h: unknown data", address));
  endtask

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  // Slave outputs are sampled at the falling edge, and the master drives 0.1 ns after the rising edge.
  localparam realtime DRIVE_DELAY = 0.1;

  logic [31:0] sampled_data;
  logic        sampled_response;

  task automatic address_phase(input request_t request);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = request.address;
    hwrite = request.write;
    hsize  = request.size;
  endtask

  task automatic idle_phase();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // To just after the next edge with hready high; counts wait states and ERROR cycles
  task automatic wait_ready(inout int error_count);
    logic ready;
    forever begin
      @(negedge clk);
      ready            = hready;
      sampled_data     = hrdata;
      sampled_response = hresp;
      @(posedge clk);
      if (ready === 1'b1) break;
      wait_cycles++;
      if (sampled_response === 1'b1) error_count++;
    end
    #(DRIVE_DELAY);
  endtask

  // One group: address phases gap cycles apart, each overlapping the data phase before it
  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      while (requests.size() != 0) begin
        request_t current, next;
        bit       last;
        int       count;
        current = requests.pop_front();
        address_phase(current);
        count = 0;
        wait_ready(count);
        last = 0;
        while (!last) begin
          if (current.write) hwdata = current.data;
          last = (current.gap == 0) || (requests.size() == 0);
          if (!last && current.gap == 1) begin
            next = requests.pop_front();
            address_phase(next);
          end else begin
            idle_phase();
          end
          count = 0;
          wait_ready(count);
          read_data[completed]       = sampled_data;
          responded_error[completed] = (sampled_response === 1'b1);
          error_cycles[completed]    = count + ((sampled_response === 1'b1) ? 1 : 0);
          completed++;
          if (!last && current.gap > 1) begin
            for (int g = 2; g < current.gap; g++) begin
              count = 0;
              wait_ready(count);
            end
            next = requests.pop_front();
            address_phase(next);
            count = 0;
            wait_ready(count);
          end
          if (!last) current = next;
        end
      end
    end
  end

endmodule
