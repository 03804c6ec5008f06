// Top level of Coonoor-WQS with the client ports, the crossbars, the in-flight tables and four slices.
module wqs_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   client_req_valid,
    input  wire [767:0] client_req_data,
    output wire [7:0]   client_req_credit,
    output wire [7:0]   client_rsp_valid,
    output wire [639:0] client_rsp_data,
    input  wire [7:0]   client_rsp_credit,
    input  wire [255:0] fabric_n_data,
    input  wire [1:0]   fabric_n_valid,
    output wire [1:0]   fabric_n_credit,
    output wire [255:0] fabric_s_data,
    output wire [1:0]   fabric_s_valid,
    input  wire [1:0]   fabric_s_credit,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // RESET PIPELINE
    // Each slice takes its reset from its own copy of the second stage, clear of the top's reset tree.
    reg       reset_stage1_n;
    reg       reset_n;
    reg [3:0] slice_reset_n;

    always @(posedge clk) begin
        reset_stage1_n <= rst_n;
        reset_n <= reset_stage1_n;
        slice_reset_n <= {4{reset_stage1_n}};
    end

    // SLICES READY
    wire [3:0] link_ready;
    reg        slices_ready;

    always @(posedge clk) begin
        if (!reset_n)
            slices_ready <= 1'b0;
        else
            slices_ready <= &link_ready;
    end

    // NETS BETWEEN UNITS
    wire [7:0]     head_ready;
    wire [31:0]    head_target;
    wire [7:0]     head_dequeue;
    wire [7:0]     head_release;
    wire [7:0]     head_bad;
    wire [23:0]    head_opcode;
    wire [23:0]    head_core;
    wire [63:0]    head_queue;
    wire [55:0]    head_tag;
    wire [511:0]   head_data;
    wire [7:0]     head_take;
    wire [31:0]    take_by_slice;      // bit 8s+p: slice s took port p
    wire [7:0]     answer_room;
    wire [7:0]     answer_valid;
    wire [119:0]   answer_response;
    wire [7:0]     answer_take;
    wire [31:0]    slice_take_by_port; // bit 4p+s: port p took slice s

    wire [3:0]     x1_send;
    wire [3:0]     x1_answer;
    wire [11:0]    x1_status;
    wire [11:0]    x1_opcode;
    wire [11:0]    x1_port;
    wire [11:0]    x1_core;
    wire [31:0]    x1_queue;
    wire [27:0]    x1_tag;
    wire [255:0]   x1_data;

    wire [3:0]     link_req_valid;
    wire [351:0]   link_req_data;
    wire [3:0]     link_rsp_valid;
    wire [403:0]   link_rsp_data;

    wire [3:0]     inflight_read_enable;
    wire [23:0]    inflight_read_address;
    wire [255:0]   inflight_read_data;
    wire [3:0]     inflight_write_enable;
    wire [23:0]    inflight_write_address;
    wire [255:0]   inflight_write_data;
    wire [255:0]   inflight_write_mask;

    wire [3:0]     response_valid;
    wire [3:0]     response_pop;
    wire [11:0]    response_port;
    wire [319:0]   response_client;
    wire [11:0]    response_status;
    wire [11:0]    response_opcode;
    wire [27:0]    response_tag;
    wire [11:0]    response_core;
    wire [31:0]    response_queue;
    wire [31:0]    response_seq;
    wire [7:0]     response_mode;

    // CLIENT PORTS
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : client
            assign head_take[port] = take_by_slice[port] | take_by_slice[8+port] | take_by_slice[16+port] | take_by_slice[24+port];

            wqs_client_port #(
                .PORT (port)
            ) u_client_port (
                .clk             (clk),
                .reset_n         (reset_n),
                .scan_en         (scan_en),
                .slices_ready    (slices_ready),
                .request_valid   (client_req_valid[port]),
                .request_data    ({client_req_data[96*port+95 : 96*port+32], client_req_data[96*port+24 : 96*port]}),
                .request_credit  (client_req_credit[port]),
                .response_credit (client_rsp_credit[port]),
                .answer_room     (answer_room[port]),
                .head_take       (head_take[port]),
                .head_ready      (head_ready[port]),
                .head_target     (head_target[4*port +: 4]),
                .head_dequeue    (head_dequeue[port]),
                .head_release    (head_release[port]),
                .head_bad        (head_bad[port]),
                .head_opcode     (head_opcode[3*port +: 3]),
                .head_core       (head_core[3*port +: 3]),
                .head_queue      (head_queue[8*port +: 8]),
                .head_tag        (head_tag[7*port +: 7]),
                .head_data       (head_data[64*port +: 64])
            );

            wqs_answer_buffer #(
                .PORT (port)
            ) u_answer_buffer (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .x1_answer     (x1_answer),
                .x1_port       (x1_port),
                .x1_core       (x1_core),
                .x1_opcode     (x1_opcode),
                .x1_tag        (x1_tag),
                .x1_status     (x1_status),
                .room          (answer_room[port]),
                .head_take     (answer_take[port]),
                .head_valid    (answer_valid[port]),
                .head_response (answer_response[15*port +: 15])
            );

            wqs_response_arbiter #(
                .PORT (port)
            ) u_response_arbiter (
                .clk              (clk),
                .reset_n          (reset_n),
                .slice_valid      (response_valid),
                .slice_port       (response_port),
                .slice_response   (response_client),
                .slice_take       (slice_take_by_port[4*port +: 4]),
                .answer_valid     (answer_valid[port]),
                .answer_response  (answer_response[15*port +: 15]),
                .answer_take      (answer_take[port]),
                .client_rsp_valid (client_rsp_valid[port]),
                .client_rsp_data  (client_rsp_data[80*port +: 80])
            );
        end
    endgenerate

    // SPINE UNITS OF EACH SLICE
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : spine
            wire       tag_available;
            wire [6:0] tag_lowest;
            wire [6:0] lookup_tag;
            wire       lookup_read;
            wire       tag_valid;
            wire       tag_releasing;

            assign response_pop[slice] = slice_take_by_port[slice] | slice_take_by_port[4+slice]
                                       | slice_take_by_port[8+slice] | slice_take_by_port[12+slice]
                                       | slice_take_by_port[16+slice] | slice_take_by_port[20+slice]
                                       | slice_take_by_port[24+slice] | slice_take_by_port[28+slice];

            wqs_request_arbiter #(
                .SLICE (slice)
            ) u_request_arbiter (
                .clk               (clk),
                .reset_n           (reset_n),
                .head_ready        (head_ready),
                .head_target       (head_target),
                .head_dequeue      (head_dequeue),
                .head_release      (head_release),
                .head_bad          (head_bad),
                .head_opcode       (head_opcode),
                .head_core         (head_core),
                .head_queue        (head_queue),
                .head_tag          (head_tag),
                .head_data         (head_data),
                .head_take         (take_by_slice[8*slice +: 8]),
                .tag_available     (tag_available),
                .tag_lowest        (tag_lowest),
                .tag_valid         (tag_valid),
                .tag_releasing     (tag_releasing),
                .lookup_tag        (lookup_tag),
                .lookup_read       (lookup_read),
                .response_pop      (response_pop[slice]),
                .x1_send           (x1_send[slice]),
                .x1_answer         (x1_answer[slice]),
                .x1_status         (x1_status[3*slice +: 3]),
                .x1_opcode         (x1_opcode[3*slice +: 3]),
                .x1_port           (x1_port[3*slice +: 3]),
                .x1_core           (x1_core[3*slice +: 3]),
                .x1_queue          (x1_queue[8*slice +: 8]),
                .x1_tag            (x1_tag[7*slice +: 7]),
                .x1_data           (x1_data[64*slice +: 64])
            );

            wqs_tag_table u_tag_table (
                .clk                    (clk),
                .reset_n                (reset_n),
                .tag_available          (tag_available),
                .tag_lowest             (tag_lowest),
                .lookup_tag             (lookup_tag),
                .lookup_read            (lookup_read),
                .tag_valid              (tag_valid),
                .tag_releasing          (tag_releasing),
                .x1_send                (x1_send[slice]),
                .x1_opcode              (x1_opcode[3*slice +: 3]),
                .x1_tag                 (x1_tag[7*slice +: 7]),
                .response_pop           (response_pop[slice]),
                .response_status        (response_status[3*slice +: 3]),
                .response_opcode        (response_opcode[3*slice +: 3]),
                .response_tag           (response_tag[7*slice +: 7]),
                .response_port          (response_port[3*slice +: 3]),
                .response_core          (response_core[3*slice +: 3]),
                .response_queue         (response_queue[8*slice +: 8]),
                .response_seq           (response_seq[8*slice +: 8]),
                .response_mode          (response_mode[2*slice +: 2]),
                .inflight_read_enable   (inflight_read_enable[slice]),
                .inflight_read_address  (inflight_read_address[6*slice +: 6]),
                .inflight_write_enable  (inflight_write_enable[slice]),
                .inflight_write_address (inflight_write_address[6*slice +: 6]),
                .inflight_write_data    (inflight_write_data[64*slice +: 64]),
                .inflight_write_mask    (inflight_write_mask[64*slice +: 64])
            );

            wqs_link_register u_link_register (
                .clk                (clk),
                .reset_n            (reset_n),
                .x1_send            (x1_send[slice]),
                .x1_opcode          (x1_opcode[3*slice +: 3]),
                .x1_port            (x1_port[3*slice +: 3]),
                .x1_core            (x1_core[3*slice +: 3]),
                .x1_queue           (x1_queue[8*slice +: 8]),
                .x1_tag             (x1_tag[7*slice +: 7]),
                .x1_data            (x1_data[64*slice +: 64]),
                .inflight_read_data (inflight_read_data[64*slice +: 64]),
                .link_req_valid     (link_req_valid[slice]),
                .link_req_data      (link_req_data[88*slice +: 88])
            );

            wqs_response_fifo #(
                .SLICE (slice)
            ) u_response_fifo (
                .clk            (clk),
                .reset_n        (reset_n),
                .scan_en        (scan_en),
                .link_rsp_valid (link_rsp_valid[slice]),
                .link_rsp_data  (link_rsp_data[101*slice +: 101]),
                .head_take      (response_pop[slice]),
                .head_valid     (response_valid[slice]),
                .head_port      (response_port[3*slice +: 3]),
                .head_response  (response_client[80*slice +: 80]),
                .head_status    (response_status[3*slice +: 3]),
                .head_opcode    (response_opcode[3*slice +: 3]),
                .head_tag       (response_tag[7*slice +: 7]),
                .head_core      (response_core[3*slice +: 3]),
                .head_queue     (response_queue[8*slice +: 8]),
                .head_seq       (response_seq[8*slice +: 8]),
                .head_mode      (response_mode[2*slice +: 2])
            );
        end
    endgenerate

    // IN-FLIGHT MACROS
    wqs_rf_64x64 u_inflight0 (
        .clk           (clk),
        .read_enable   (inflight_read_enable[0]),
        .read_address  (inflight_read_address[5:0]),
        .read_data     (inflight_read_data[63:0]),
        .write_enable  (inflight_write_enable[0]),
        .write_address (inflight_write_address[5:0]),
        .write_data    (inflight_write_data[63:0]),
        .write_mask    (inflight_write_mask[63:0])
    );

    wqs_rf_64x64 u_inflight1 (
        .clk           (clk),
        .read_enable   (inflight_read_enable[1]),
        .read_address  (inflight_read_address[11:6]),
        .read_data     (inflight_read_data[127:64]),
        .write_enable  (inflight_write_enable[1]),
        .write_address (inflight_write_address[11:6]),
        .write_data    (inflight_write_data[127:64]),
        .write_mask    (inflight_write_mask[127:64])
    );

    wqs_rf_64x64 u_inflight2 (
        .clk           (clk),
        .read_enable   (inflight_read_enable[2]),
        .read_address  (inflight_read_address[17:12]),
        .read_data     (inflight_read_data[191:128]),
        .write_enable  (inflight_write_enable[2]),
        .write_address (inflight_write_address[17:12]),
        .write_data    (inflight_write_data[191:128]),
        .write_mask    (inflight_write_mask[191:128])
    );

    wqs_rf_64x64 u_inflight3 (
        .clk           (clk),
        .read_enable   (inflight_read_enable[3]),
        .read_address  (inflight_read_address[23:18]),
        .read_data     (inflight_read_data[255:192]),
        .write_enable  (inflight_write_enable[3]),
        .write_address (inflight_write_address[23:18]),
        .write_data    (inflight_write_data[255:192]),
        .write_mask    (inflight_write_mask[255:192])
    );

    // FABRIC COLUMNS BETWEEN NORTH AND SOUTH SLICES
    wire [127:0] fabric_west_data;
    wire         fabric_west_valid;
    wire         fabric_west_credit;
    wire [127:0] fabric_east_data;
    wire         fabric_east_valid;
    wire         fabric_east_credit;

    // SLICES
    wqs_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_reset_n[0]),
        .link_req_valid  (link_req_valid[0]),
        .link_req_data   (link_req_data[87:0]),
        .link_rsp_valid  (link_rsp_valid[0]),
        .link_rsp_data   (link_rsp_data[100:0]),
        .link_ready      (link_ready[0]),
        .fabric_n_data   (fabric_n_data[127:0]),
        .fabric_n_valid  (fabric_n_valid[0]),
        .fabric_n_credit (fabric_n_credit[0]),
        .fabric_s_data   (fabric_west_data),
        .fabric_s_valid  (fabric_west_valid),
        .fabric_s_credit (fabric_west_credit),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    wqs_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_reset_n[1]),
        .link_req_valid  (link_req_valid[1]),
        .link_req_data   (link_req_data[175:88]),
        .link_rsp_valid  (link_rsp_valid[1]),
        .link_rsp_data   (link_rsp_data[201:101]),
        .link_ready      (link_ready[1]),
        .fabric_n_data   (fabric_n_data[255:128]),
        .fabric_n_valid  (fabric_n_valid[1]),
        .fabric_n_credit (fabric_n_credit[1]),
        .fabric_s_data   (fabric_east_data),
        .fabric_s_valid  (fabric_east_valid),
        .fabric_s_credit (fabric_east_credit),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    wqs_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_reset_n[2]),
        .link_req_valid  (link_req_valid[2]),
        .link_req_data   (link_req_data[263:176]),
        .link_rsp_valid  (link_rsp_valid[2]),
        .link_rsp_data   (link_rsp_data[302:202]),
        .link_ready      (link_ready[2]),
        .fabric_n_data   (fabric_west_data),
        .fabric_n_valid  (fabric_west_valid),
        .fabric_n_credit (fabric_west_credit),
        .fabric_s_data   (fabric_s_data[127:0]),
        .fabric_s_valid  (fabric_s_valid[0]),
        .fabric_s_credit (fabric_s_credit[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    wqs_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_reset_n[3]),
        .link_req_valid  (link_req_valid[3]),
        .link_req_data   (link_req_data[351:264]),
        .link_rsp_valid  (link_rsp_valid[3]),
        .link_rsp_data   (link_rsp_data[403:303]),
        .link_ready      (link_ready[3]),
        .fabric_n_data   (fabric_east_data),
        .fabric_n_valid  (fabric_east_valid),
        .fabric_n_credit (fabric_east_credit),
        .fabric_s_data   (fabric_s_data[255:128]),
        .fabric_s_valid  (fabric_s_valid[1]),
        .fabric_s_credit (fabric_s_credit[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // TOP SCAN CHAINS
    // Chains 16 to 19 are tied low until the top's flops are stitched.
    assign scan_out[19:16] = 4'd0;

    // UNUSED INPUTS
    wire unused_inputs = &{scan_in[19:16],
                           client_req_data[31:25], client_req_data[127:121],
                           client_req_data[223:217], client_req_data[319:313],
                           client_req_data[415:409], client_req_data[511:505],
                           client_req_data[607:601], client_req_data[703:697]};

endmodule
