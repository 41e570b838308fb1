module drf_ctrl
  import drf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // issue stage
  input  logic                              iss_valid,
  input  logic [3:0]                        iss_warp,
  input  logic [5:0]                        iss_tag,
  input  logic [2:0]                        iss_used,
  input  logic [2:0]                        iss_scalar,
  input  logic [23:0]                       iss_reg,
  input  logic [5:0]                        iss_size,
  input  logic [5:0]                        iss_part,
  input  logic [2:0]                        iss_signed,
  output logic                              iss_credit,

  // release stage
  input  logic                              rel_valid,
  input  logic [3:0]                        rel_warp,
  input  logic [31:0]                       rel_threads,
  input  logic [2:0]                        rel_segment,
  input  logic [31:0]                       rel_regs,
  input  logic                              rel_exit,
  output logic                              rel_credit,

  // allocation
  input  logic                              alc_req_valid,
  input  logic [3:0]                        alc_req_warp,
  input  logic [4:0]                        alc_req_batches,
  input  logic [5:0]                        alc_req_threads,
  output logic                              alc_req_credit,
  output logic                              alc_gnt_push,
  output logic [3:0]                        alc_gnt_warp,
  output logic                              alc_gnt_error,
  input  logic                              alc_gnt_taken,
  output logic [5:0]                        alc_free_count,

  // write-back stage
  input  logic                              wb_valid,
  input  logic [3:0]                        wb_warp,
  input  logic                              wb_scalar,
  input  logic [7:0]                        wb_reg,
  input  logic                              wb_half,
  input  logic [1:0]                        wb_size,
  input  logic [1:0]                        wb_part,
  input  logic [15:0]                       wb_lanes,
  input  logic [31:0]                       wb_word,
  output logic                              wb_credit,

  // bank commands to the slices
  output logic [NUM_BANKS-1:0]              cmd_valid,
  output logic [NUM_BANKS-1:0]              cmd_write,
  output logic [NUM_BANKS-1:0]              cmd_merge,
  output logic [NUM_BANKS*8-1:0]            cmd_row,
  output logic [NUM_BANKS*SLOT_W-1:0]       cmd_slot,
  output logic [NUM_BANKS*COL_W-1:0]        cmd_col,
  output logic [NUM_BANKS*2-1:0]            cmd_operand,
  output logic [NUM_BANKS-1:0]              cmd_half,
  output logic [NUM_BANKS*2-1:0]            cmd_size,
  output logic [NUM_BANKS*2-1:0]            cmd_part,
  output logic [NUM_BANKS-1:0]              cmd_signed,

  // write buffer fill and dispatch select to the slices
  output logic                              fill_valid,
  output logic [SLOT_W-1:0]                 fill_slot,
  output logic                              disp_valid,
  output logic [COL_W-1:0]                  disp_col,
  output logic                              disp_half,

  // operand stage
  input  logic                              opd_stage_ready,
  output logic                              opd_valid,
  output logic [3:0]                        opd_warp,
  output logic [5:0]                        opd_tag,
  output logic                              opd_half,
  output logic [5:0]                        opd_sel,
  output logic [95:0]                       opd_scalar,

  // register access from the register port crossing
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  // scan
  input  logic                              scan_en,
  input  logic [CTRL_SCAN_CHAINS-1:0]       scan_in,
  output logic [CTRL_SCAN_CHAINS-1:0]       scan_out
);

  localparam int AGENTS = NUM_COLLECTORS + WQ_DEPTH;

  // reset stage and credits, on a free branch
  // rst arrives late and fans out to every flop, so the state and the
  // partition gate take it one edge later. The credits and the free count
  // keep rst and see every edge, so they still rise on the first edge at
  // which rst is low, one edge before any transfer can reach the state.
  logic clk_free_root;
  logic clk_free;
  logic rst_state;

  drf_clock_gate u_gate_free_root (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_free_root)
  );

  drf_clock_gate u_gate_free (
    .clk         (clk_free_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_free)
  );

  always_ff @(posedge clk_free) begin
    rst_state <= rst;
  end

  // partition clock: runs while a transfer arrives from the north or anything is in flight
  // this gate is clocked well ahead of the flops, so its enable takes only the north stages'
  // valids, which arrive early, and flops. The write-back valid arrives late: the write queue
  // captures it under the always-enabled free root, and its flags open this gate for the next edge.
  logic clk_partition;
  logic clk_activity;
  logic arrival;
  logic arrival_north;
  logic activity;
  logic partition_enable;
  logic check_valid;
  logic [7:0] module_active;

  assign arrival_north = iss_valid | rel_valid | alc_req_valid | alc_gnt_taken | reg_req;
  assign arrival = arrival_north | wb_valid;
  assign partition_enable = rst_state | arrival_north | activity | module_active[1] | check_valid;

  drf_clock_gate u_gate_partition (
    .clk         (clk),
    .enable      (partition_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_partition)
  );

  drf_clock_gate u_gate_activity (
    .clk         (clk_partition),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_activity)
  );

  // the gate closes one cycle after every unit went quiet. A quiet unit
  // keeps its state without edges until the next arrival.
  always_ff @(posedge clk_activity) begin
    if (rst) begin
      activity <= 1'b1;
    end else begin
      activity <= arrival | (|module_active);
    end
  end

  // rename table
  logic [2:0]              issue_mapped;
  logic [2:0][4:0]         issue_batch;
  logic                    write_mapped;
  logic [4:0]              write_batch;
  logic [3:0]              check_warp;
  logic [3:0]              check_logical;
  logic [3:0]              row_warp;
  logic [15:0]             row_valid;
  logic [15:0][4:0]        row_batch;
  logic [NUM_WARPS-1:0]    warp_mapped;
  logic                    alloc_write;
  logic [3:0]              alloc_warp;
  logic [15:0]             alloc_valid;
  logic [15:0][4:0]        alloc_batch;
  logic                    clear_write;
  logic [3:0]              clear_warp;
  logic [15:0]             clear_mask;

  drf_ctrl_rename u_rename (
    .clk           (clk_partition),
    .rst           (rst_state),
    .scan_en       (scan_en),
    .issue_warp    (iss_warp),
    .issue_reg     (iss_reg),
    .issue_mapped  (issue_mapped),
    .issue_batch   (issue_batch),
    .write_warp    (check_warp),
    .write_logical (check_logical),
    .write_mapped  (write_mapped),
    .write_batch   (write_batch),
    .row_warp      (row_warp),
    .row_valid     (row_valid),
    .row_batch     (row_batch),
    .warp_mapped   (warp_mapped),
    .alloc_write   (alloc_write),
    .alloc_warp    (alloc_warp),
    .alloc_valid   (alloc_valid),
    .alloc_batch   (alloc_batch),
    .clear_write   (clear_write),
    .clear_warp    (clear_warp),
    .clear_mask    (clear_mask)
  );

  // collectors
  logic [NUM_COLLECTORS-1:0]               collector_busy;
  logic [NUM_COLLECTORS-1:0]               collector_alloc;
  logic [NUM_COLLECTORS-1:0]               collector_new;
  logic [NUM_COLLECTORS-1:0]               collector_leaving;
  logic [NUM_COLLECTORS-1:0]               collector_draining;
  logic [NUM_COLLECTORS-1:0][3:0]          collector_warp;
  logic [NUM_COLLECTORS-1:0][5:0]          collector_tag;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_sel;
  logic [NUM_COLLECTORS-1:0][2:0]          source_scalar;
  logic [NUM_COLLECTORS-1:0][2:0][4:0]     source_batch;
  logic [NUM_COLLECTORS-1:0][2:0][7:0]     source_reg;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_size;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_part;
  logic [NUM_COLLECTORS-1:0][2:0]          source_signed;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_pending;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_request;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_grant;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     bank_read_grant;
  logic [NUM_COLLECTORS-1:0][2:0][1:0]     scalar_read_grant;
  logic [NUM_COLLECTORS-1:0][1:0]          half_ready;
  logic [NUM_COLLECTORS-1:0]               reads_done;
  logic [NUM_COLLECTORS-1:0][2:0][31:0]    scalar_value;
  logic [NUM_COLLECTORS-1:0][2:0]          scalar_landing;
  logic [31:0]                             scalar_extracted;
  logic [2:0]                              arrival_claim;
  logic                                    arrival_blocked;
  logic [2:0]                              arrival_pick;
  logic [NUM_BATCHES-1:0]                  collector_named;
  logic                                    read_unmapped;

  // write queue
  logic [WQ_DEPTH-1:0]                     check_entry;
  logic [WQ_DEPTH-1:0]                     entry_insert;
  logic [WQ_DEPTH-1:0]                     entry_pending;
  logic [WQ_DEPTH-1:0]                     entry_done;
  logic [WQ_DEPTH-1:0]                     entry_request;
  logic [WQ_DEPTH-1:0]                     entry_merge_read;
  logic [WQ_DEPTH-1:0]                     entry_scalar;
  logic [WQ_DEPTH-1:0]                     entry_half;
  logic [WQ_DEPTH-1:0][3:0]                entry_warp;
  logic [WQ_DEPTH-1:0][7:0]                entry_reg;
  logic [WQ_DEPTH-1:0][4:0]                entry_batch;
  logic [WQ_DEPTH-1:0][31:0]               entry_word;
  logic [WQ_DEPTH-1:0]                     entry_grant;
  logic [WQ_DEPTH-1:0]                     bank_entry_grant;
  logic [WQ_DEPTH-1:0]                     scalar_entry_grant;
  logic [NUM_BATCHES-1:0]                  entry_named;
  logic [WQ_DEPTH-1:0]                     entry_needed;
  logic                                    write_urgent;
  logic                                    write_unmapped;
  logic                                    scalar_size;

  assign read_grant = bank_read_grant | scalar_read_grant;
  assign entry_grant = bank_entry_grant | scalar_entry_grant;

  drf_ctrl_collect u_collect (
    .clk               (clk_partition),
    .clk_free          (clk_free),
    .rst               (rst_state),
    .rst_port          (rst),
    .scan_en           (scan_en),
    .iss_valid         (iss_valid),
    .iss_warp          (iss_warp),
    .iss_tag           (iss_tag),
    .iss_used          (iss_used),
    .iss_scalar        (iss_scalar),
    .iss_reg           (iss_reg),
    .iss_size          (iss_size),
    .iss_part          (iss_part),
    .iss_signed        (iss_signed),
    .iss_mapped        (issue_mapped),
    .iss_batch         (issue_batch),
    .iss_credit        (iss_credit),
    .read_unmapped     (read_unmapped),
    .arrival_claim     (arrival_claim),
    .arrival_pick      (arrival_pick),
    .arrival_blocked   (arrival_blocked),
    .entry_pending     (entry_pending),
    .entry_done        (entry_done),
    .entry_scalar      (entry_scalar),
    .entry_half        (entry_half),
    .entry_warp        (entry_warp),
    .entry_reg         (entry_reg),
    .wb_warp           (wb_warp),
    .wb_scalar         (wb_scalar),
    .wb_reg            (wb_reg),
    .check_valid       (check_valid),
    .check_entry       (check_entry),
    .read_grant        (read_grant),
    .opd_stage_ready   (opd_stage_ready),
    .collector_leaving (collector_leaving),
    .collector_draining (collector_draining),
    .collector_busy    (collector_busy),
    .collector_alloc   (collector_alloc),
    .collector_new     (collector_new),
    .collector_warp    (collector_warp),
    .collector_tag     (collector_tag),
    .source_sel        (source_sel),
    .source_scalar     (source_scalar),
    .source_batch      (source_batch),
    .source_reg        (source_reg),
    .source_size       (source_size),
    .source_part       (source_part),
    .source_signed     (source_signed),
    .read_pending      (read_pending),
    .read_request      (read_request),
    .half_ready        (half_ready),
    .reads_done        (reads_done),
    .entry_needed      (entry_needed),
    .named_batches     (collector_named),
    .active            (module_active[0])
  );

  drf_ctrl_wqueue u_wqueue (
    .clk              (clk_free_root),
    .clk_free         (clk_free),
    .rst              (rst_state),
    .rst_port         (rst),
    .scan_en          (scan_en),
    .wb_valid         (wb_valid),
    .wb_warp          (wb_warp),
    .wb_scalar        (wb_scalar),
    .wb_reg           (wb_reg),
    .wb_half          (wb_half),
    .wb_size          (wb_size),
    .wb_lanes         (wb_lanes),
    .wb_word          (wb_word),
    .check_valid      (check_valid),
    .check_entry      (check_entry),
    .check_warp       (check_warp),
    .check_logical    (check_logical),
    .check_mapped     (write_mapped),
    .check_batch      (write_batch),
    .wb_credit        (wb_credit),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .write_unmapped   (write_unmapped),
    .scalar_size      (scalar_size),
    .collector_new    (collector_new),
    .collector_warp   (collector_warp),
    .source_scalar    (source_scalar),
    .source_reg       (source_reg),
    .read_pending     (read_pending),
    .read_grant       (read_grant),
    .entry_grant      (entry_grant),
    .entry_insert     (entry_insert),
    .entry_pending    (entry_pending),
    .entry_done       (entry_done),
    .entry_request    (entry_request),
    .entry_merge_read (entry_merge_read),
    .entry_scalar     (entry_scalar),
    .entry_half       (entry_half),
    .entry_warp       (entry_warp),
    .entry_reg        (entry_reg),
    .entry_batch      (entry_batch),
    .entry_word       (entry_word),
    .write_urgent     (write_urgent),
    .named_batches    (entry_named),
    .active           (module_active[1])
  );

  // acceptance order of collectors and write queue entries
  logic [AGENTS-1:0][AGENTS-1:0]                  older;
  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0]  collector_older;

  drf_ctrl_age u_age (
    .clk             (clk_partition),
    .rst             (rst_state),
    .scan_en         (scan_en),
    .collector_alloc (collector_alloc),
    .collector_new   (collector_new),
    .entry_insert    (entry_insert),
    .older           (older)
  );

  for (genvar i = 0; i < NUM_COLLECTORS; i++) begin : g_collector_older
    assign collector_older[i] = older[i][NUM_COLLECTORS-1:0];
  end

  // banks
  drf_ctrl_arbiter u_arbiter (
    .clk              (clk_partition),
    .rst              (rst_state),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .source_scalar    (source_scalar),
    .source_batch     (source_batch),
    .source_reg       (source_reg),
    .source_size      (source_size),
    .source_part      (source_part),
    .source_signed    (source_signed),
    .entry_request    (entry_request),
    .entry_merge_read (entry_merge_read),
    .entry_scalar     (entry_scalar),
    .entry_half       (entry_half),
    .entry_reg        (entry_reg),
    .entry_batch      (entry_batch),
    .entry_needed     (entry_needed),
    .write_urgent     (write_urgent),
    .older            (older),
    .read_grant       (bank_read_grant),
    .entry_grant      (bank_entry_grant),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_merge        (cmd_merge),
    .cmd_row          (cmd_row),
    .cmd_slot         (cmd_slot),
    .cmd_col          (cmd_col),
    .cmd_operand      (cmd_operand),
    .cmd_half         (cmd_half),
    .cmd_size         (cmd_size),
    .cmd_part         (cmd_part),
    .cmd_signed       (cmd_signed),
    .active           (module_active[2])
  );

  // scalar store
  assign arrival_blocked = wb_valid & wb_scalar & (wb_warp == iss_warp);

  drf_ctrl_scalar u_scalar (
    .clk              (clk_partition),
    .rst              (rst_state),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .collector_warp   (collector_warp),
    .source_scalar    (source_scalar),
    .source_reg       (source_reg),
    .source_size      (source_size),
    .source_part      (source_part),
    .source_signed    (source_signed),
    .iss_valid        (iss_valid),
    .iss_warp         (iss_warp),
    .iss_reg          (iss_reg),
    .iss_size         (iss_size),
    .iss_part         (iss_part),
    .iss_signed       (iss_signed),
    .arrival_claim    (arrival_claim),
    .arrival_blocked  (arrival_blocked),
    .collector_alloc  (collector_alloc),
    .arrival_pick     (arrival_pick),
    .entry_request    (entry_request),
    .entry_scalar     (entry_scalar),
    .entry_warp       (entry_warp),
    .entry_reg        (entry_reg),
    .entry_word       (entry_word),
    .older            (older),
    .read_grant       (scalar_read_grant),
    .entry_grant      (scalar_entry_grant),
    .scalar_value     (scalar_value),
    .scalar_landing   (scalar_landing),
    .scalar_extracted (scalar_extracted),
    .active           (module_active[3])
  );

  // dispatch
  // collectors with a half 1 read not yet granted
  logic [NUM_COLLECTORS-1:0] second_pending;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_second_pending
    assign second_pending[c] = read_pending[c][0][1] | read_pending[c][1][1] | read_pending[c][2][1];
  end

  drf_ctrl_dispatch u_dispatch (
    .clk               (clk_partition),
    .rst               (rst_state),
    .scan_en           (scan_en),
    .opd_stage_ready   (opd_stage_ready),
    .iss_warp          (iss_warp),
    .collector_busy    (collector_busy),
    .collector_alloc   (collector_alloc),
    .collector_warp    (collector_warp),
    .collector_tag     (collector_tag),
    .source_sel        (source_sel),
    .scalar_value      (scalar_value),
    .scalar_landing    (scalar_landing),
    .scalar_extracted  (scalar_extracted),
    .half_ready        (half_ready),
    .second_pending    (second_pending),
    .older             (collector_older),
    .collector_leaving (collector_leaving),
    .collector_draining (collector_draining),
    .disp_valid        (disp_valid),
    .disp_col          (disp_col),
    .disp_half         (disp_half),
    .opd_valid         (opd_valid),
    .opd_warp          (opd_warp),
    .opd_tag           (opd_tag),
    .opd_half          (opd_half),
    .opd_sel           (opd_sel),
    .opd_scalar        (opd_scalar),
    .active            (module_active[4])
  );

  // allocation and release
  logic                    count_write;
  logic [4:0]              count_batch;
  logic [9:0]              count_value;
  logic [NUM_BATCHES-1:0]  free_set;
  logic                    alloc_taking;
  logic                    release_engaged;
  logic [NUM_WARPS-1:0]    release_queued;
  logic                    request_pending;
  logic                    alloc_refused;
  logic                    release_unmapped;
  logic                    release_saturated;

  drf_ctrl_alloc u_alloc (
    .clk             (clk_partition),
    .clk_free        (clk_free),
    .rst             (rst_state),
    .rst_port        (rst),
    .scan_en         (scan_en),
    .alc_req_valid   (alc_req_valid),
    .alc_req_warp    (alc_req_warp),
    .alc_req_batches (alc_req_batches),
    .alc_req_threads (alc_req_threads),
    .alc_req_credit  (alc_req_credit),
    .alc_gnt_push    (alc_gnt_push),
    .alc_gnt_warp    (alc_gnt_warp),
    .alc_gnt_error   (alc_gnt_error),
    .alc_gnt_taken   (alc_gnt_taken),
    .alc_free_count  (alc_free_count),
    .warp_mapped     (warp_mapped),
    .alloc_write     (alloc_write),
    .alloc_warp      (alloc_warp),
    .alloc_valid     (alloc_valid),
    .alloc_batch     (alloc_batch),
    .count_write     (count_write),
    .count_batch     (count_batch),
    .count_value     (count_value),
    .free_set        (free_set),
    .named_batches   (collector_named | entry_named),
    .release_engaged (release_engaged),
    .release_queued  (release_queued),
    .alloc_taking    (alloc_taking),
    .request_pending (request_pending),
    .alloc_refused   (alloc_refused),
    .active          (module_active[5])
  );

  drf_ctrl_release u_release (
    .clk               (clk_partition),
    .clk_free          (clk_free),
    .rst               (rst_state),
    .rst_port          (rst),
    .scan_en           (scan_en),
    .rel_valid         (rel_valid),
    .rel_warp          (rel_warp),
    .rel_threads       (rel_threads),
    .rel_segment       (rel_segment),
    .rel_regs          (rel_regs),
    .rel_exit          (rel_exit),
    .rel_credit        (rel_credit),
    .iss_warp          (iss_warp),
    .collector_alloc   (collector_alloc),
    .collector_busy    (collector_busy),
    .collector_warp    (collector_warp),
    .reads_done        (reads_done),
    .row_warp          (row_warp),
    .row_valid         (row_valid),
    .row_batch         (row_batch),
    .clear_write       (clear_write),
    .clear_warp        (clear_warp),
    .clear_mask        (clear_mask),
    .count_write       (count_write),
    .count_batch       (count_batch),
    .count_value       (count_value),
    .free_set          (free_set),
    .alloc_taking      (alloc_taking),
    .release_engaged   (release_engaged),
    .release_queued    (release_queued),
    .release_unmapped  (release_unmapped),
    .release_saturated (release_saturated),
    .active            (module_active[6])
  );

  // register access
  logic [5:0] error_event;

  always_comb begin
    error_event = '0;
    error_event[ERR_READ_UNMAPPED] = read_unmapped;
    error_event[ERR_WRITE_UNMAPPED] = write_unmapped;
    error_event[ERR_RELEASE_UNMAPPED] = release_unmapped;
    error_event[ERR_RELEASE_SATURATED] = release_saturated;
    error_event[ERR_SCALAR_SIZE] = scalar_size;
    error_event[ERR_ALLOC_REQUEST] = alloc_refused;
  end

  drf_ctrl_regs u_regs (
    .clk             (clk_partition),
    .rst             (rst_state),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .free_count      (alc_free_count),
    .request_pending (request_pending),
    .collector_busy  (collector_busy),
    .error_event     (error_event),
    .active          (module_active[7])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
