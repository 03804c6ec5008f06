// Slice partition of the work-queue scheduler, owning 256 queues kept as linked lists in eight macros.
module wqs_slice #(
    parameter WEIGHTED_QUEUES = 192
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_req_valid,
    input  wire [87:0]  link_req_data,
    output wire         link_rsp_valid,
    output wire [100:0] link_rsp_data,
    output wire         link_ready,
    input  wire [127:0] fabric_n_data,
    input  wire         fabric_n_valid,
    output wire         fabric_n_credit,
    output wire [127:0] fabric_s_data,
    output wire         fabric_s_valid,
    input  wire         fabric_s_credit,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    // RESET REGISTER
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Scan chains are stitched in layout.
    assign scan_out = 4'd0;

    // INTERCONNECT
    wire         init_write;
    wire [6:0]   init_address;
    wire [127:0] init_next_data;

    wire         state_read_enable;
    wire [6:0]   state_read_address;
    wire [63:0]  queue_read_data;
    wire [63:0]  flow_read_data;
    wire         queue_write_enable;
    wire [6:0]   queue_write_address;
    wire [63:0]  queue_write_data;
    wire [63:0]  queue_write_mask;
    wire         flow_write_enable;
    wire [6:0]   flow_write_address;
    wire [63:0]  flow_write_data;
    wire [63:0]  flow_write_mask;

    wire [3:0]   bank_enable;
    wire         bank_write_enable;
    wire [7:0]   bank_address;
    wire [63:0]  bank_write_data;
    wire [255:0] bank_read_data;
    wire [1:0]   next_read_enable;
    wire [6:0]   next_read_address;
    wire [127:0] next_read_data;
    wire [1:0]   next_write_enable;
    wire [6:0]   next_write_address;
    wire [127:0] next_write_data;
    wire [63:0]  next_write_mask;

    wire         s0_valid;
    wire [2:0]   s0_opcode;
    wire [7:0]   s0_queue;
    wire [17:0]  s0_config;
    wire         pick_found;
    wire [7:0]   pick_queue;
    wire         pick_locked;
    wire         pick_unsure;

    wire         s1_active;
    wire [7:0]   s1_queue;
    wire         s1_enqueue;
    wire         s1_pop;
    wire         s1_pop_ok;
    wire         s1_release;
    wire         s1_release_atomic;
    wire         s1_mode_write;
    wire [2:0]   s1_work;
    wire         s1_same_s2;
    wire         s1_same_s3;
    wire         s1_core_match;
    wire [5:0]   s1_requester;
    wire [63:0]  s1_payload;
    wire         s1_queue_empty;
    wire [9:0]   s1_head;
    wire         s1_head_from_list;
    wire [9:0]   s1_tail;
    wire         s1_link_hazard;
    wire         s1_enqueue_ok;
    wire [9:0]   s1_slot;
    wire         s1_locked;
    wire [7:0]   s1_sequence;
    wire [2:0]   s1_release_status;
    wire         s1_held;
    wire         s1_single;

    wire [7:0]   s2_queue;
    wire         s2_enqueue_ok;
    wire         s2_pop_ok;
    wire [9:0]   s2_next_slot;
    wire [63:0]  s2_descriptor;
    wire [1:0]   s2_mode;
    wire [7:0]   s2_release;

    // UNITS
    slice_init u_init (
        .clk            (clk),
        .rst_n          (reset_n),
        .init_write     (init_write),
        .init_address   (init_address),
        .init_next_data (init_next_data),
        .link_ready     (link_ready)
    );

    slice_pipe u_pipe (
        .clk                 (clk),
        .rst_n               (reset_n),
        .link_req_valid      (link_req_valid),
        .link_req_data       (link_req_data),
        .link_rsp_valid      (link_rsp_valid),
        .link_rsp_data       (link_rsp_data),
        .link_ready          (link_ready),
        .init_write          (init_write),
        .init_address        (init_address),
        .state_read_enable   (state_read_enable),
        .state_read_address  (state_read_address),
        .queue_read_data     (queue_read_data),
        .queue_write_enable  (queue_write_enable),
        .queue_write_address (queue_write_address),
        .queue_write_data    (queue_write_data),
        .queue_write_mask    (queue_write_mask),
        .s0_valid            (s0_valid),
        .s0_opcode           (s0_opcode),
        .s0_queue            (s0_queue),
        .s0_config           (s0_config),
        .pick_found          (pick_found),
        .pick_queue          (pick_queue),
        .pick_locked         (pick_locked),
        .pick_unsure         (pick_unsure),
        .s1_active           (s1_active),
        .s1_queue            (s1_queue),
        .s1_enqueue          (s1_enqueue),
        .s1_pop              (s1_pop),
        .s1_pop_ok           (s1_pop_ok),
        .s1_release          (s1_release),
        .s1_release_atomic   (s1_release_atomic),
        .s1_mode_write       (s1_mode_write),
        .s1_work             (s1_work),
        .s1_same_s2          (s1_same_s2),
        .s1_same_s3          (s1_same_s3),
        .s1_core_match       (s1_core_match),
        .s1_requester        (s1_requester),
        .s1_payload          (s1_payload),
        .s1_queue_empty      (s1_queue_empty),
        .s1_head             (s1_head),
        .s1_head_from_list   (s1_head_from_list),
        .s1_tail             (s1_tail),
        .s1_link_hazard      (s1_link_hazard),
        .s1_enqueue_ok       (s1_enqueue_ok),
        .s1_slot             (s1_slot),
        .s1_locked           (s1_locked),
        .s1_sequence         (s1_sequence),
        .s1_release_status   (s1_release_status),
        .s2_queue            (s2_queue),
        .s2_enqueue_ok       (s2_enqueue_ok),
        .s2_pop_ok           (s2_pop_ok),
        .s2_next_slot        (s2_next_slot),
        .s2_descriptor       (s2_descriptor),
        .s2_mode             (s2_mode),
        .s2_release          (s2_release)
    );

    slice_list u_list (
        .clk                (clk),
        .rst_n              (reset_n),
        .init_write         (init_write),
        .init_address       (init_address),
        .init_next_data     (init_next_data),
        .s1_enqueue         (s1_enqueue),
        .s1_pop             (s1_pop),
        .s1_pop_ok          (s1_pop_ok),
        .s1_queue_empty     (s1_queue_empty),
        .s1_head            (s1_head),
        .s1_head_from_list  (s1_head_from_list),
        .s1_tail            (s1_tail),
        .s1_link_hazard     (s1_link_hazard),
        .s1_descriptor      (s1_payload),
        .s1_enqueue_ok      (s1_enqueue_ok),
        .s1_slot            (s1_slot),
        .s2_enqueue_ok      (s2_enqueue_ok),
        .s2_pop_ok          (s2_pop_ok),
        .s2_next_slot       (s2_next_slot),
        .s2_descriptor      (s2_descriptor),
        .bank_enable        (bank_enable),
        .bank_write_enable  (bank_write_enable),
        .bank_address       (bank_address),
        .bank_write_data    (bank_write_data),
        .bank_read_data     (bank_read_data),
        .next_read_enable   (next_read_enable),
        .next_read_address  (next_read_address),
        .next_read_data     (next_read_data),
        .next_write_enable  (next_write_enable),
        .next_write_address (next_write_address),
        .next_write_data    (next_write_data),
        .next_write_mask    (next_write_mask)
    );

    slice_flow u_flow (
        .clk                 (clk),
        .rst_n               (reset_n),
        .init_write          (init_write),
        .init_address        (init_address),
        .flow_read_data      (flow_read_data),
        .s1_half             (s1_queue[0]),
        .s1_same_s2          (s1_same_s2),
        .s1_same_s3          (s1_same_s3),
        .s1_pop_ok           (s1_pop_ok),
        .s1_release          (s1_release),
        .s1_core_match       (s1_core_match),
        .s1_release_sequence (s1_payload[7:0]),
        .s1_release_mode     (s1_payload[15:14]),
        .s1_mode_write       (s1_mode_write),
        .s1_new_mode         (s1_payload[9:8]),
        .s1_requester        (s1_requester),
        .s1_locked           (s1_locked),
        .s1_sequence         (s1_sequence),
        .s1_release_status   (s1_release_status),
        .s1_held             (s1_held),
        .s1_single           (s1_single),
        .s2_queue            (s2_queue),
        .s2_mode             (s2_mode),
        .s2_release          (s2_release),
        .flow_write_enable   (flow_write_enable),
        .flow_write_address  (flow_write_address),
        .flow_write_data     (flow_write_data),
        .flow_write_mask     (flow_write_mask)
    );

    slice_sched #(
        .WEIGHTED_QUEUES (WEIGHTED_QUEUES)
    ) u_sched (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .s0_valid          (s0_valid),
        .s0_opcode         (s0_opcode),
        .s0_queue          (s0_queue),
        .s0_config         (s0_config),
        .pick_found        (pick_found),
        .pick_queue        (pick_queue),
        .pick_locked       (pick_locked),
        .pick_unsure       (pick_unsure),
        .s1_active         (s1_active),
        .s1_queue          (s1_queue),
        .s1_enqueue_ok     (s1_enqueue_ok),
        .s1_pop            (s1_pop),
        .s1_release_atomic (s1_release_atomic),
        .s1_mode_write     (s1_mode_write),
        .s1_work           (s1_work),
        .s1_held           (s1_held),
        .s1_single         (s1_single)
    );

    slice_feed u_feed (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .fabric_n_data   (fabric_n_data),
        .fabric_n_valid  (fabric_n_valid),
        .fabric_n_credit (fabric_n_credit),
        .fabric_s_data   (fabric_s_data),
        .fabric_s_valid  (fabric_s_valid),
        .fabric_s_credit (fabric_s_credit)
    );

    // DESCRIPTOR BANKS
    wqs_sram_256x64 u_bank0 (
        .clk          (clk),
        .enable       (bank_enable[0]),
        .write_enable (bank_write_enable),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data[63:0])
    );

    wqs_sram_256x64 u_bank1 (
        .clk          (clk),
        .enable       (bank_enable[1]),
        .write_enable (bank_write_enable),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data[127:64])
    );

    wqs_sram_256x64 u_bank2 (
        .clk          (clk),
        .enable       (bank_enable[2]),
        .write_enable (bank_write_enable),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data[191:128])
    );

    wqs_sram_256x64 u_bank3 (
        .clk          (clk),
        .enable       (bank_enable[3]),
        .write_enable (bank_write_enable),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data[255:192])
    );

    // NEXT POINTERS
    wqs_rf_128x64 u_next0 (
        .clk           (clk),
        .read_enable   (next_read_enable[0]),
        .read_address  (next_read_address),
        .read_data     (next_read_data[63:0]),
        .write_enable  (next_write_enable[0]),
        .write_address (next_write_address),
        .write_data    (next_write_data[63:0]),
        .write_mask    (next_write_mask)
    );

    wqs_rf_128x64 u_next1 (
        .clk           (clk),
        .read_enable   (next_read_enable[1]),
        .read_address  (next_read_address),
        .read_data     (next_read_data[127:64]),
        .write_enable  (next_write_enable[1]),
        .write_address (next_write_address),
        .write_data    (next_write_data[127:64]),
        .write_mask    (next_write_mask)
    );

    // QUEUE AND FLOW STATE
    wqs_rf_128x64 u_queue_state (
        .clk           (clk),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (queue_read_data),
        .write_enable  (queue_write_enable),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    (queue_write_mask)
    );

    wqs_rf_128x64 u_flow_state (
        .clk           (clk),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (flow_read_data),
        .write_enable  (flow_write_enable),
        .write_address (flow_write_address),
        .write_data    (flow_write_data),
        .write_mask    (flow_write_mask)
    );

endmodule
