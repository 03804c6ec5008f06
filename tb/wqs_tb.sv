`timescale 1ns/1ps
// Self-checking bench of wqs_top at its client, fabric and scan pins
module wqs_tb;
  import wqs_ref_pkg::*;
  import wqs_bench_pkg::*;

  // CLOCK, RESET AND PINS
  real          period_ns;
  logic         clk;
  logic         rst_n;

  logic [7:0]   client_req_valid;
  logic [767:0] client_req_data;
  wire  [7:0]   client_req_credit;
  wire  [7:0]   client_rsp_valid;
  wire  [639:0] client_rsp_data;
  logic [7:0]   client_rsp_credit;
  wire  [255:0] fabric_n_data;
  wire  [1:0]   fabric_n_valid;
  wire  [1:0]   fabric_n_credit;
  wire  [255:0] fabric_s_data;
  wire  [1:0]   fabric_s_valid;
  wire  [1:0]   fabric_s_credit;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  wqs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .client_req_valid  (client_req_valid),
    .client_req_data   (client_req_data),
    .client_req_credit (client_req_credit),
    .client_rsp_valid  (client_rsp_valid),
    .client_rsp_data   (client_rsp_data),
    .client_rsp_credit (client_rsp_credit),
    .fabric_n_data     (fabric_n_data),
    .fabric_n_valid    (fabric_n_valid),
    .fabric_n_credit   (fabric_n_credit),
    .fabric_s_data     (fabric_s_data),
    .fabric_s_valid    (fabric_s_valid),
    .fabric_s_credit   (fabric_s_credit),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // FABRIC SOURCE AND CHECK
  logic [63:0]  fabric_seed;
  int           fabric_percent;
  int           fabric_errors;
  longint       fabric_beats;
  longint       fabric_credits;

  wqs_fabric_check fabric (
    .clk           (clk),
    .seed          (fabric_seed),
    .valid_percent (fabric_percent),
    .n_data        (fabric_n_data),
    .n_valid       (fabric_n_valid),
    .n_credit      (fabric_n_credit),
    .s_data        (fabric_s_data),
    .s_valid       (fabric_s_valid),
    .s_credit      (fabric_s_credit),
    .errors        (fabric_errors),
    .beats         (fabric_beats),
    .credits       (fabric_credits)
  );

  // RUN STATE
  string        test_name;
  logic [63:0]  seed;
  wqs_bench     bench;
  logic [7:0]   next_req_valid;
  logic [767:0] next_req_data;
  logic [7:0]   next_rsp_credit;

  // PIN ACTIVITY AT EVERY EDGE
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
    $display("cycles %0d, responses %0d, fabric beats %0d, fabric credits %0d", bench.cycle, bench.total_responses,
             fabric_beats, fabric_credits);
    if (fabric_beats == 0 || fabric_credits == 0)
      bench.fault("no fabric traffic was checked");
    bench.errors = bench.errors + fabric_errors;
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", bench.errors);
    end
    $finish;
  endtask

  // WAITS
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!bench.ready())
      @(negedge clk);
    tick(8);
    for (int p = 0; p < PORTS; p++)
      if (bench.credits_seen[p] != REQUEST_CREDITS + bench.requests_sent[p])
        bench.fault($sformatf("port %0d: %0d request credits after reset", p, bench.credits_seen[p]));
  endtask

  task automatic start_block();
    bench.default_ports();
    apply_reset(16);
    wait_ready();
  endtask

  task automatic restart_block();
    apply_reset(16);
    wait_ready();
  endtask

  task automatic wait_response(int id, output response_t rsp);
    while (!bench.kept_response.exists(id))
      @(negedge clk);
    rsp = bench.kept_response[id];
  endtask

  task automatic call(int port, int core, logic [2:0] opcode, int queue, int tag, logic [63:0] data, int want,
                      output response_t rsp);
    wait_response(bench.push(port, core, opcode, queue, tag, data, want), rsp);
  endtask

  task automatic wait_idle();
    while (!bench.idle())
      @(negedge clk);
  endtask

  task automatic wait_credits(int port, int count);
    while (bench.request_credits[port] < count)
      @(negedge clk);
  endtask

  task automatic configure(int queue, int group, int weight, int mode);
    response_t rsp;
    call(0, 0, OP_CFG, queue, 0, cfg_word(group, weight, mode, 1, 1), ST_OK, rsp);
  endtask

  task automatic release_all(int port);
    bench.push_releases(port);
    wait_idle();
  endtask

  task automatic release_everything();
    for (int p = 0; p < PORTS; p++)
      bench.push_releases(p);
    wait_idle();
  endtask

  // DEQ every item left, each queue from one port of its slice, then check
  // that each queue answers EMPTY
  task automatic drain(bit check_empty);
    wait_idle();
    void'(bench.start_drain());
    while (bench.drain_pending() > 0 || !bench.idle())
      tick(4);
    bench.all_generators(GEN_NONE);
    if (check_empty) begin
      bench.push_empty_checks();
      wait_idle();
    end
  endtask

  // RUNS
  `include "wqs_tb_runs.svh"

  // START
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    client_req_valid = '0;
    client_req_data = '0;
    client_rsp_credit = '0;
    scan_en = 1'b0;
    scan_in = '0;
    fabric_percent = 50;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench = new(seed);
    bench.trace = $test$plusargs("trace");
    fabric_seed = seed * 64'hD1B54A32D192ED03 + 64'h5BD1E995;
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.002;
    case (test_name)
      "workload":   run_workload();
      "uniform":    run_uniform();
      "hot_queue":  run_hot_queue();
      "latency":    run_latency();
      "flows":      run_flows();
      "groups":     run_groups();
      "config":     run_config();
      "exhaustion": run_exhaustion();
      "credit":     run_credit();
      "fabric":     run_fabric();
      "reset":      run_reset();
      "sweep":      run_sweep();
      default:      bench.fault($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
