`timescale 1ns/1ps
// Four-state bench in which no control output of wqs_top or wqs_slice may be unknown once reset has acted
module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 6;      // reset passes two registers in the top and one in each slice
  localparam int RUN_CYCLES = 400;
  localparam logic [2:0] OP_ENQ = 3'd1;
  localparam logic [2:0] OP_DEQ = 3'd2;
  localparam logic [2:0] OP_GDEQ = 3'd3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  // REQUESTS
  // Each slice gets an ENQ to its queue 5, a GDEQ of group 0 and a DEQ of queue 5. Every queue is in group 0
  // with weight 1 from reset, so the GDEQ reads the reset values of the clock-gated configuration registers.
  typedef struct {
    logic [2:0] opcode;
    int         slice;
    int         queue;
  } request_t;

  request_t requests [$];
  int       sent;
  int       responses;
  int       unknown_responses;

  // Inputs other than reset and the requests are held low, so that an unknown output can only come from the
  // design's own state.
`ifdef FOUR_STATE_SLICE
  localparam int SLICES = 1;

  logic         link_req_valid = 1'b0;
  logic [87:0]  link_req_data = '0;
  wire          link_rsp_valid;
  wire  [100:0] link_rsp_data;
  wire          link_ready;
  wire          fabric_n_credit;
  wire          fabric_s_valid;

  wqs_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_req_valid  (link_req_valid),
    .link_req_data   (link_req_data),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_data   (link_rsp_data),
    .link_ready      (link_ready),
    .fabric_n_data   (128'd0),
    .fabric_n_valid  (1'b0),
    .fabric_n_credit (fabric_n_credit),
    .fabric_s_data   (),
    .fabric_s_valid  (fabric_s_valid),
    .fabric_s_credit (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  wire [3:0]        control = {link_rsp_valid, link_ready, fabric_n_credit, fabric_s_valid};
  wire [SLICES-1:0] ready = link_ready;
  string            names [] = '{"link_rsp_valid", "link_ready", "fabric_n_credit", "fabric_s_valid"};
  int               widths [] = '{1, 1, 1, 1};

  // The link has no credits: one request every fourth cycle once the slice is ready.
  task automatic drive(int cycle);
    link_req_valid = 1'b0;
    if (link_ready === 1'b1 && sent < requests.size() && cycle % 4 == 0) begin
      link_req_valid = 1'b1;
      link_req_data = '0;
      link_req_data[2:0] = requests[sent].opcode;
      link_req_data[16:9] = requests[sent].queue;
      link_req_data[23:17] = sent;
      link_req_data[87:24] = 64'h0123_4567_89AB_CDEF;
      sent++;
    end
    if (link_rsp_valid === 1'b1) begin
      responses++;
      if ($isunknown(link_rsp_data) && unknown_responses++ == 0)
        $display("cycle %0d: response %h has unknown bits", cycle, link_rsp_data);
    end
  endtask
`else
  localparam int SLICES = 4;

  logic [7:0]   client_req_valid = '0;
  logic [767:0] client_req_data = '0;
  wire  [7:0]   client_req_credit;
  wire  [7:0]   client_rsp_valid;
  wire  [639:0] client_rsp_data;
  logic [7:0]   client_rsp_credit = '0;
  wire  [1:0]   fabric_n_credit;
  wire  [1:0]   fabric_s_valid;

  wqs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .client_req_valid  (client_req_valid),
    .client_req_data   (client_req_data),
    .client_req_credit (client_req_credit),
    .client_rsp_valid  (client_rsp_valid),
    .client_rsp_data   (client_rsp_data),
    .client_rsp_credit (client_rsp_credit),
    .fabric_n_data     (256'd0),
    .fabric_n_valid    (2'd0),
    .fabric_n_credit   (fabric_n_credit),
    .fabric_s_data     (),
    .fabric_s_valid    (fabric_s_valid),
    .fabric_s_credit   (2'd0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          ()
  );

  // The slices' own control outputs are read at the slices' ports, whose names the routed netlist keeps,
  // with the fabric nets from the north slices to the south ones.
  wire [3:0]        link_rsp_valid = {dut.u_slice3.link_rsp_valid, dut.u_slice2.link_rsp_valid,
                                      dut.u_slice1.link_rsp_valid, dut.u_slice0.link_rsp_valid};
  wire [3:0]        link_ready = {dut.u_slice3.link_ready, dut.u_slice2.link_ready, dut.u_slice1.link_ready,
                                  dut.u_slice0.link_ready};
  wire [31:0]       control = {client_req_credit, client_rsp_valid, fabric_n_credit, fabric_s_valid,
                               link_rsp_valid, link_ready, dut.u_slice0.fabric_s_valid, dut.u_slice2.fabric_n_credit,
                               dut.u_slice1.fabric_s_valid, dut.u_slice3.fabric_n_credit};
  wire [SLICES-1:0] ready = link_ready;
  string            names [] = '{"client_req_credit", "client_rsp_valid", "fabric_n_credit", "fabric_s_valid",
                                 "link_rsp_valid", "link_ready", "fabric_west_valid", "fabric_west_credit",
                                 "fabric_east_valid", "fabric_east_credit"};
  int               widths [] = '{8, 8, 2, 2, 4, 4, 1, 1, 1, 1};

  // Port 0 sends while it holds a request credit. It returns 15 response credits after its first request
  // credit, and one more for each response.
  int request_credits;
  int response_credits_owed;

  task automatic drive(int cycle);
    client_req_valid[0] = 1'b0;
    client_rsp_credit[0] = 1'b0;
    if (client_req_credit[0] === 1'b1) begin
      if (request_credits == 0 && sent == 0)
        response_credits_owed += 15;
      request_credits++;
    end
    if (client_rsp_valid[0] === 1'b1) begin
      responses++;
      response_credits_owed++;
      if ($isunknown(client_rsp_data[79:0]) && unknown_responses++ == 0)
        $display("cycle %0d: response %h has unknown bits", cycle, client_rsp_data[79:0]);
    end
    if (response_credits_owed > 0) begin
      client_rsp_credit[0] = 1'b1;
      response_credits_owed--;
    end
    if (request_credits > 0 && sent < requests.size()) begin
      client_req_valid[0] = 1'b1;
      client_req_data[95:0] = '0;
      client_req_data[2:0] = requests[sent].opcode;
      client_req_data[15:6] = 256 * requests[sent].slice + requests[sent].queue;
      client_req_data[95:32] = 64'h0123_4567_89AB_CDEF;
      request_credits--;
      sent++;
    end
  endtask
`endif

  // NAMES OF CONTROL BITS
  function automatic string bit_name(int index);
    int low = $size(control);
    for (int group = 0; group < $size(names); group++) begin
      low -= widths[group];
      if (index >= low)
        return widths[group] == 1 ? names[group] : $sformatf("%s[%0d]", names[group], index - low);
    end
    return "?";
  endfunction

  // RUN
  // Reset is low from the start. From SETTLE_CYCLES into reset, every control bit is checked at each falling
  // edge, through reset, the slices' initialization and the requests.
  initial begin
    int unknown_at_start;
    int unknown_cycles;
    int first_unknown [$size(control)];
    int failures;
    if ($size(control) != widths.sum())
      $fatal(1, "control has %0d bits, and its names cover %0d", $size(control), widths.sum());
    foreach (first_unknown[index])
      first_unknown[index] = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      requests.push_back('{OP_ENQ, slice, 5});
      requests.push_back('{OP_GDEQ, slice, 0});
      requests.push_back('{OP_DEQ, slice, 5});
    end

    #0.1;
    unknown_at_start = $countbits(control, 1'bx, 1'bz);
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if (cycle > RESET_CYCLES)
        drive(cycle);
      if (cycle < SETTLE_CYCLES || !$isunknown(control))
        continue;
      unknown_cycles++;
      for (int index = 0; index < $size(control); index++)
        if ($isunknown(control[index]) && first_unknown[index] < 0)
          first_unknown[index] = cycle;
    end

    $display("%0d control bits, %0d unknown before the first edge, %0d cycles checked, %0d with an unknown bit",
             $size(control), unknown_at_start, RESET_CYCLES + RUN_CYCLES - SETTLE_CYCLES, unknown_cycles);
    $display("%0d requests sent, %0d responses, %0d with an unknown bit", sent, responses, unknown_responses);
    if (unknown_at_start == 0) begin
      $display("no control bit was unknown at the start, so the registers did not start from X");
      failures++;
    end
    for (int index = $size(control) - 1; index >= 0; index--)
      if (first_unknown[index] >= 0) begin
        $display("%s unknown from cycle %0d (reset released at cycle %0d)", bit_name(index), first_unknown[index],
                 RESET_CYCLES);
        failures++;
      end
    if (ready !== {SLICES{1'b1}}) begin
      $display("link_ready is %b at the end, so initialization did not finish", ready);
      failures++;
    end
    if (responses != requests.size() || unknown_responses != 0) begin
      $display("every request needs one response without an unknown bit");
      failures++;
    end

    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
      $error("%0d faults", failures);
    end
    $finish;
  end

endmodule
