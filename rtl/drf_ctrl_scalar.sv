module drf_ctrl_scalar
  import drf_pkg::*;
#(
  parameter int AGENTS = NUM_COLLECTORS + WQ_DEPTH
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // collector reads
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_request,
  input  logic [NUM_COLLECTORS-1:0][3:0]          collector_warp,
  input  logic [NUM_COLLECTORS-1:0][2:0]          source_scalar,
  input  logic [NUM_COLLECTORS-1:0][2:0][7:0]     source_reg,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_size,
  input  logic [NUM_COLLECTORS-1:0][2:0][1:0]     source_part,
  input  logic [NUM_COLLECTORS-1:0][2:0]          source_signed,

  // issue arrival, read at once when the port is idle
  input  logic                                    iss_valid,
  input  logic [3:0]                              iss_warp,
  input  logic [23:0]                             iss_reg,
  input  logic [5:0]                              iss_size,
  input  logic [5:0]                              iss_part,
  input  logic [2:0]                              iss_signed,
  input  logic [2:0]                              arrival_claim,
  input  logic                                    arrival_blocked,
  input  logic [NUM_COLLECTORS-1:0]               collector_alloc,
  output logic [2:0]                              arrival_grant,

  // write queue
  input  logic [WQ_DEPTH-1:0]                     entry_request,
  input  logic [WQ_DEPTH-1:0]                     entry_scalar,
  input  logic [WQ_DEPTH-1:0][3:0]                entry_warp,
  input  logic [WQ_DEPTH-1:0][7:0]                entry_reg,
  input  logic [WQ_DEPTH-1:0][31:0]               entry_word,

  input  logic [AGENTS-1:0][AGENTS-1:0]           older,

  output logic [NUM_COLLECTORS-1:0][2:0][1:0]     read_grant,
  output logic [WQ_DEPTH-1:0]                     entry_grant,
  output logic [NUM_COLLECTORS-1:0][2:0][31:0]    scalar_value,
  output logic [NUM_COLLECTORS-1:0][2:0]          scalar_landing,
  output logic [31:0]                             scalar_extracted,
  output logic                                    active
);

  logic clk_state;

  drf_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // per collector a before b before c
  logic [NUM_COLLECTORS-1:0][2:0] candidate;
  logic [NUM_COLLECTORS-1:0][2:0] pick;
  logic [AGENTS-1:0]              agent_request;
  logic [AGENTS-1:0]              agent_grant;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
    assign candidate[c] = {read_request[c][2][0], read_request[c][1][0], read_request[c][0][0]} & source_scalar[c];
    assign pick[c][0] = candidate[c][0];
    assign pick[c][1] = candidate[c][1] & ~candidate[c][0];
    assign pick[c][2] = candidate[c][2] & ~candidate[c][1] & ~candidate[c][0];
    assign agent_request[c] = |candidate[c];
  end

  assign agent_request[AGENTS-1:NUM_COLLECTORS] = entry_request & entry_scalar;

  // the arriving issue goes first, because reads of other registers may
  // pass each other and its claim already excludes queued writes of its own
  logic arrival_first;

  assign arrival_first = iss_valid & (|arrival_claim);

  drf_ctrl_oldest #(
    .COUNT (AGENTS)
  ) u_oldest (
    .request (arrival_first ? '0 : agent_request),
    .older   (older),
    .grant   (agent_grant)
  );

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_grant
    for (genvar x = 0; x < 3; x++) begin : g_source
      assign read_grant[c][x] = {1'b0, agent_grant[c] & pick[c][x]};
    end
  end

  assign entry_grant = agent_grant[AGENTS-1:NUM_COLLECTORS];

  // a scalar write-back of the same edge and warp holds the arrival read
  // back without a look at its register, because it arrives late. The pick
  // is made without it and only the grant is masked.
  logic [2:0] arrival_candidate;
  logic [2:0] arrival_pick;

  assign arrival_candidate = iss_valid ? arrival_claim : 3'b000;
  assign arrival_pick[0] = arrival_candidate[0];
  assign arrival_pick[1] = arrival_candidate[1] & ~arrival_candidate[0];
  assign arrival_pick[2] = arrival_candidate[2] & ~arrival_candidate[1] & ~arrival_candidate[0];
  assign arrival_grant = arrival_blocked ? 3'b000 : arrival_pick;

  // access of the winner
  logic                           next_read;
  logic                           next_write;
  logic [7:0]                     next_address;
  logic [31:0]                    next_data;
  logic [NUM_COLLECTORS-1:0][2:0] next_target;
  logic [1:0]                     next_size;
  logic [1:0]                     next_part;
  logic                           next_signed;

  always_comb begin
    next_read = 1'b0;
    next_write = 1'b0;
    next_address = '0;
    next_data = '0;
    next_target = '0;
    next_size = '0;
    next_part = '0;
    next_signed = 1'b0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      for (int x = 0; x < 3; x++) begin
        if (read_grant[c][x][0]) begin
          next_read = 1'b1;
          next_address = next_address | {collector_warp[c], source_reg[c][x][3:0]};
          next_target[c][x] = 1'b1;
          next_size = next_size | source_size[c][x];
          next_part = next_part | source_part[c][x];
          next_signed = next_signed | source_signed[c][x];
        end
      end
    end
    for (int x = 0; x < 3; x++) begin
      if (arrival_pick[x]) begin
        next_read = next_read | ~arrival_blocked;
        next_address = next_address | {iss_warp, iss_reg[8*x +: 4]};
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          next_target[c][x] = collector_alloc[c];
        end
        next_size = next_size | iss_size[2*x +: 2];
        next_part = next_part | iss_part[2*x +: 2];
        next_signed = next_signed | iss_signed[x];
      end
    end
    for (int q = 0; q < WQ_DEPTH; q++) begin
      if (entry_grant[q]) begin
        next_write = 1'b1;
        next_address = next_address | {entry_warp[q], entry_reg[q][3:0]};
        next_data = next_data | entry_word[q];
      end
    end
  end

  // macro inputs straight from flops, read tracked until the data returns
  logic                           store_enable;
  logic                           store_write;
  logic [7:0]                     store_address;
  logic [31:0]                    store_data;
  logic [31:0]                    store_read_data;
  logic [1:0]                     track_valid;
  logic [1:0][NUM_COLLECTORS-1:0][2:0] track_target;
  logic [1:0][1:0]                track_size;
  logic [1:0][1:0]                track_part;
  logic [1:0]                     track_signed;

  always_ff @(posedge clk_state) begin
    if (rst) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
      track_valid <= '0;
    end else begin
      store_enable <= next_read | next_write;
      store_write <= next_write;
      track_valid <= {track_valid[0], next_read};
    end
  end

  always_ff @(posedge clk_state) begin
    store_address <= next_address;
    store_data <= next_data;
    track_target[0] <= next_target;
    track_size[0] <= next_size;
    track_part[0] <= next_part;
    track_signed[0] <= next_signed;
    track_target[1] <= track_target[0];
    track_size[1] <= track_size[0];
    track_part[1] <= track_part[0];
    track_signed[1] <= track_signed[0];
  end

  drf_sram_scalar u_store (
    .clk   (clk_state),
    .ce    (store_enable),
    .we    (store_write),
    .addr  (store_address),
    .wdata (store_data),
    .rdata (store_read_data)
  );

  // extract by size and part
  logic [15:0] half_word;
  logic [7:0]  byte_word;
  logic [31:0] extracted;

  assign half_word = track_part[1][0] ? store_read_data[31:16] : store_read_data[15:0];
  assign byte_word = store_read_data[8*track_part[1] +: 8];

  always_comb begin
    case (track_size[1])
      SIZE_HALF: extracted = {{16{track_signed[1] & half_word[15]}}, half_word};
      SIZE_BYTE: extracted = {{24{track_signed[1] & byte_word[7]}}, byte_word};
      default:   extracted = store_read_data;
    endcase
  end

  // one register per collector source, loaded when its read returns. The
  // dispatch takes a value that lands in this cycle straight from the extract.
  assign scalar_extracted = extracted;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_value
    for (genvar x = 0; x < 3; x++) begin : g_source
      logic        clk_value;
      logic [31:0] value_q;

      drf_clock_gate u_gate_value (
        .clk         (clk),
        .enable      (rst | scalar_landing[c][x]),
        .test_enable (scan_en),
        .gated_clk   (clk_value)
      );

      always_ff @(posedge clk_value) begin
        value_q <= extracted;
      end

      assign scalar_value[c][x] = value_q;
      assign scalar_landing[c][x] = track_valid[1] & track_target[1][c][x];
    end
  end

  assign active = store_enable | (|track_valid);

endmodule
