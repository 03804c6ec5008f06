// Fabric traffic source and two-cycle feedthrough check for both columns
module wqs_fabric_check (
  input  logic         clk,
  input  logic [63:0]  seed,
  input  int           valid_percent,   // chance of a beat per column and cycle
  output logic [255:0] n_data,
  output logic [1:0]   n_valid,
  input  logic [1:0]   n_credit,
  input  logic [255:0] s_data,
  input  logic [1:0]   s_valid,
  output logic [1:0]   s_credit,
  output int           errors,
  output longint       beats,
  output longint       credits
);

  localparam int DEPTH = 2;       // registers on each net, one per slice
  localparam int HISTORY = DEPTH + 1;

  logic [63:0]  state;
  longint       edges;
  logic [255:0] sent_data[HISTORY];
  logic [1:0]   sent_valid[HISTORY];
  logic [1:0]   sent_credit[HISTORY];

  function automatic logic [63:0] next_random(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  initial begin
    state = 64'h0;
    edges = 0;
    errors = 0;
    beats = 0;
    credits = 0;
    n_data = '0;
    n_valid = '0;
    s_credit = '0;
    for (int i = 0; i < HISTORY; i++) begin
      sent_data[i] = '0;
      sent_valid[i] = '0;
      sent_credit[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic [255:0] data;
    logic [1:0]   valid;
    logic [1:0]   credit;

    if (edges == 0)
      state = seed | 64'h1;
    edges = edges + 1;

    // CHECK OUTPUTS
    // The sample at this edge shows the cycle that began DEPTH + 1 edges
    // after the input was driven, since both registers take one edge each.
    if (edges > HISTORY + 1) begin
      for (int column = 0; column < 2; column++) begin
        if (s_valid[column] !== sent_valid[HISTORY - 1][column]) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: fabric column %0d valid %b, sent %b two cycles before",
                   edges, column, s_valid[column], sent_valid[HISTORY - 1][column]);
        end else if (s_valid[column] === 1'b1) begin
          beats = beats + 1;
          if (s_data[128 * column +: 128] !== sent_data[HISTORY - 1][128 * column +: 128]) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: fabric column %0d data %h, sent %h two cycles before",
                     edges, column, s_data[128 * column +: 128], sent_data[HISTORY - 1][128 * column +: 128]);
          end
        end
        if (n_credit[column] !== sent_credit[HISTORY - 1][column]) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: fabric column %0d credit %b, sent %b two cycles before",
                   edges, column, n_credit[column], sent_credit[HISTORY - 1][column]);
        end else if (n_credit[column] === 1'b1) begin
          credits = credits + 1;
        end
      end
    end

    // NEXT BEATS
    for (int word = 0; word < 4; word++) begin
      state = next_random(state);
      data[64 * word +: 64] = state;
    end
    state = next_random(state);
    for (int column = 0; column < 2; column++) begin
      valid[column] = (state[8 * column +: 8] % 100) < valid_percent;
      credit[column] = (state[16 + 8 * column +: 8] % 100) < valid_percent;
    end

    for (int i = HISTORY - 1; i > 0; i--) begin
      sent_data[i] = sent_data[i - 1];
      sent_valid[i] = sent_valid[i - 1];
      sent_credit[i] = sent_credit[i - 1];
    end
    sent_data[0] = data;
    sent_valid[0] = valid;
    sent_credit[0] = credit;

    n_data <= data;
    n_valid <= valid;
    s_credit <= credit;
  end

endmodule
