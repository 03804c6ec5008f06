`timescale 1ns/1ps
// Bench that backs up each slice's responses at R1 and checks every answer at the client pins
module backlog_tb;
  import wqs_ref_pkg::*;
  import wqs_bench_pkg::*;

  localparam logic [2:0] OP_UNDEFINED = 3'd7;
  localparam int BURST = 5;                  // ENQs a port sends to the slice in a row
  localparam int ANSWERS = 12;               // requests that the top answers itself after each burst
  localparam int ROUNDS = 4;
  localparam int UNCONTENDED_LATENCY = 9;

  // CLOCK, RESET AND PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   client_req_valid = '0;
  logic [767:0] client_req_data = '0;
  wire  [7:0]   client_req_credit;
  wire  [7:0]   client_rsp_valid;
  wire  [639:0] client_rsp_data;
  logic [7:0]   client_rsp_credit = '0;
  wire  [1:0]   fabric_n_credit;
  wire  [1:0]   fabric_s_valid;
  wire  [19:0]  scan_out;

  always #0.5555 clk = ~clk;

  // The fabric and scan inputs are held low; this bench looks at the client ports alone.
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
    .scan_out          (scan_out)
  );

  // CLIENTS
  wqs_bench     bench;
  logic [7:0]   next_req_valid;
  logic [767:0] next_req_data;
  logic [7:0]   next_rsp_credit;

  always @(posedge clk) begin
    bench.step(rst_n, client_req_credit, client_rsp_valid, client_rsp_data, client_req_data,
               next_req_valid, next_req_data, next_rsp_credit);
    client_req_valid <= next_req_valid;
    client_req_data <= next_req_data;
    client_rsp_credit <= next_rsp_credit;
    if (bench.stop)
      finish_run();
  end

  task automatic finish_run();
    $display("cycles %0d, responses %0d", bench.cycle, bench.total_responses);
    if (bench.errors == 0) begin
      $display("BACKLOG PASS");
    end else begin
      $display("BACKLOG FAIL");
      $error("%0d errors", bench.errors);
    end
    $finish;
  endtask

  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (!bench.idle())
      @(negedge clk);
  endtask

  // BACKLOG OF ONE SLICE
  // Each port in turn sends a burst of ENQs to the slice, then requests with an undefined opcode to the other
  // slices, which the top answers itself. An answer reaches R1 five cycles sooner than a slice response sent
  // after it, so the port's answers meet its ENQ responses at R1, and the round robin holds the slice's FIFO
  // head back every other cycle while the next port's burst keeps arriving. The slice's responses back up,
  // and the top must stop sending to the slice while 8 of them are unclaimed, or its FIFO overruns and
  // responses are lost or doubled at the pins.
  task automatic back_up(int slice);
    int ids[$];
    int start;
    int queue;
    int worst;
    start = int'(bench.cycle) + 10;
    for (int round = 0; round < ROUNDS; round++)
      for (int p = 0; p < PORTS; p++) begin
        queue = slice * QUEUES_PER_SLICE + 200 + p;
        for (int i = 0; i < BURST; i++)
          ids.push_back(bench.push_at(p, i, OP_ENQ, queue, 0, bench.new_descriptor(p, i, queue), ST_OK,
                                      start + (round * PORTS + p) * BURST + i, 0));
        for (int i = 0; i < ANSWERS; i++)
          void'(bench.push(p, BURST + i % (CORES - BURST), OP_UNDEFINED,
                           ((slice + 1 + p % 3) % SLICES) * QUEUES_PER_SLICE + 150, 0, 0, ST_BAD_OP));
      end
    wait_idle();

    // Without contention each ENQ would take the uncontended latency, so a
    // run whose worst case is close to it has not backed the slice up.
    worst = 0;
    foreach (ids[i])
      if (bench.kept_latency.exists(ids[i]) && bench.kept_latency[ids[i]] > worst)
        worst = int'(bench.kept_latency[ids[i]]);
    $display("slice %0d: %0d ENQs, worst latency %0d cycles", slice, ids.size(), worst);
    if (worst < UNCONTENDED_LATENCY + 8)
      bench.fault($sformatf("slice %0d: worst ENQ latency %0d cycles, so its responses did not back up", slice, worst));
  endtask

  // DRAIN
  task automatic drain();
    wait_idle();
    void'(bench.start_drain());
    while (bench.drain_pending() > 0 || !bench.idle())
      tick(4);
    bench.all_generators(GEN_NONE);
    bench.push_empty_checks();
    wait_idle();
  endtask

  // START
  initial begin
    bench = new(1);
    bench.default_ports();
    tick(1);
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    while (!bench.ready())
      @(negedge clk);
    tick(8);
    for (int s = 0; s < SLICES; s++)
      back_up(s);
    drain();
    bench.check_items(1);
    finish_run();
  end

endmodule
