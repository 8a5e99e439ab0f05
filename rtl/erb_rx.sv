// ============================================================================
// erb_rx.sv : fabric receive port with CRC check and rows
// ============================================================================
module erb_rx
  import erb_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fabric link
  input  logic         fab_valid,
  input  logic         fab_first,
  input  logic [31:0]  fab_data,

  // Allocator
  output logic         hdr_valid,
  output logic         hdr_refused,
  input  logic         hdr_granted,
  input  logic         alloc_valid,
  input  logic [8:0]   alloc_ptr,

  // Crossbar
  output logic         row_valid,
  output logic [1:0]   row_bank,
  output logic [8:0]   row_addr,
  output logic [127:0] row_data,
  input  logic         row_ready,

  // Append engine
  output logic         pf_valid,
  output logic [7:0]   pf_ctx,
  output logic         app_valid,
  output logic [7:0]   app_ctx,
  output logic [8:0]   app_ptr,
  output logic         app_sop,
  output logic         app_eop,
  output logic [5:0]   app_bytes,
  output logic [7:0]   app_seq,
  output logic         app_crc_ok,

  // Events
  output logic         ev_crc_error,
  output logic         ev_no_credit
);

  // Cells granted but not yet handed to the append engine. A header that
  // would exceed this is refused, because no pointer could be kept for it.
  // Its credit is still spent, so that the allocator's count stays with the
  // partner's.
  localparam logic [2:0] OWED_MAX = 3'd4;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= fab_valid;
      in_first <= fab_first;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fab_data;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic       cell_live;
  logic [4:0] position;
  logic [2:0] cells_owed;
  logic       header_seen;
  logic       header_room;
  logic       header_take;
  logic       drop_issue;
  logic       payload_word;
  logic       crc_word;
  logic       cell_stop;
  logic       cell_end;

  assign header_seen  = in_valid & in_first;
  assign header_room  = (cells_owed != OWED_MAX) | drop_issue;
  assign hdr_valid    = header_seen;
  assign hdr_refused  = header_seen & ~header_room;
  assign header_take  = header_seen & header_room & hdr_granted;
  assign payload_word = in_valid & ~in_first & cell_live & ~position[4];
  assign crc_word     = in_valid & ~in_first & cell_live & position[4];
  assign cell_stop    = header_seen & cell_live;
  assign cell_end     = cell_stop | crc_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_live <= 1'b0;
      position  <= '0;
    end else if (header_seen) begin
      cell_live <= header_take;
      position  <= '0;
    end else if (payload_word) begin
      position <= position + 5'd1;
    end else if (crc_word) begin
      cell_live <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic [7:0] head_ctx;
  logic       head_sop;
  logic       head_eop;
  logic [5:0] head_bytes;
  logic [7:0] head_seq;
  logic       prefetch;
  logic       header_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= 1'b0;
    end else begin
      prefetch <= header_take;
    end
  end

  erb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ctx   <= '0;
      head_sop   <= 1'b0;
      head_eop   <= 1'b0;
      head_bytes <= '0;
      head_seq   <= '0;
    end else begin
      head_ctx   <= {in_data[25:24], in_data[31:26]};
      head_sop   <= in_data[23];
      head_eop   <= in_data[22];
      head_bytes <= in_data[21:16];
      head_seq   <= in_data[15:8];
    end
  end

  assign pf_valid = prefetch;
  assign pf_ctx   = head_ctx;

  // --------------------------------------------------------------------------
  // CRC-32
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = (value >> 1) ^ (CRC_POLY & {32{value[0]}});
    end
    return value;
  endfunction

  logic [31:0] crc_value;
  logic [31:0] crc_base;
  logic        crc_match;
  logic        crc_clk;

  assign crc_base  = header_seen ? CRC_INIT : crc_value;
  assign crc_match = (in_data == ~crc_value);

  erb_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (header_seen | payload_word),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_value <= CRC_INIT;
    end else begin
      crc_value <= crc_update(crc_base, in_data);
    end
  end

  // --------------------------------------------------------------------------
  // Cell pointers
  // --------------------------------------------------------------------------
  // Answers return in header order and every cell ahead of the live one has
  // ended, so the live cell takes the first answer that arrives with or after
  // its header and the rest are freed. A cell cut at its header thereby
  // passes its answer on, and the next pointer never waits behind its pop.
  logic [2:0] alloc_pending;
  logic       cur_known;
  logic [8:0] cur_ptr;
  logic       take_ptr;
  logic       drop_alloc;
  logic       drop_cur;
  logic       pointer_clk;

  assign take_ptr   = alloc_valid & (header_take | (cell_live & ~cur_known & ~cell_stop));
  assign drop_alloc = alloc_valid & ~take_ptr;
  assign drop_cur   = cell_stop & cur_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pending <= '0;
      cur_known     <= 1'b0;
    end else begin
      alloc_pending <= alloc_pending + {2'b00, header_take} - {2'b00, alloc_valid};
      if (crc_word) begin
        cur_known <= 1'b0;
      end else if (take_ptr) begin
        cur_known <= 1'b1;
      end else if (header_seen) begin
        cur_known <= 1'b0;
      end
    end
  end

  erb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (take_ptr),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_ptr <= '0;
    end else begin
      cur_ptr <= alloc_ptr;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped cells
  // --------------------------------------------------------------------------
  logic [8:0]      drop_ptr [4];
  logic [1:0]      drop_write;
  logic [1:0]      drop_read;
  logic [2:0]      drop_count;
  logic [1:0]      drop_pushes;
  logic [1:0]      app_gap;
  logic            stale_rows;
  logic            near_crc;

  // A cell cut by a header that gets no cell can meet a spare answer, so
  // both are queued in that cycle, the cut cell first.
  assign drop_pushes = {1'b0, drop_cur} + {1'b0, drop_alloc};

  // Space requests at least four cycles apart, and keep clear of the
  // current cell's CRC word, so that the append engine holds one request of
  // this port at a time. A drop also waits for rows of ended cells, so that
  // no late row lands in a cell that was freed and allocated again.
  assign near_crc   = cell_live & (position > 5'd12);
  assign drop_issue = (drop_count != 3'd0) & (app_gap == 2'd3) & ~stale_rows & ~near_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_write <= '0;
      drop_read  <= '0;
      drop_count <= '0;
    end else begin
      drop_write <= drop_write + drop_pushes;
      if (drop_issue) begin
        drop_read <= drop_read + 2'd1;
      end
      drop_count <= drop_count + {1'b0, drop_pushes} - {2'b00, drop_issue};
    end
  end

  // Drop queue entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_drop
    logic       cur_here;
    logic       alloc_here;
    logic       entry_clk;
    logic [8:0] entry_ptr;

    assign cur_here   = drop_cur & (drop_write == 2'(entry));
    assign alloc_here = drop_alloc & ((drop_write + {1'b0, drop_cur}) == 2'(entry));

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (cur_here | alloc_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_ptr <= alloc_here ? alloc_ptr : cur_ptr;
    end

    assign drop_ptr[entry] = entry_ptr;
  end

  // --------------------------------------------------------------------------
  // Append requests
  // --------------------------------------------------------------------------
  assign app_valid  = crc_word | drop_issue;
  assign app_ptr    = crc_word ? cur_ptr : drop_ptr[drop_read];
  assign app_crc_ok = crc_word & crc_match;
  assign app_ctx    = head_ctx;
  assign app_sop    = head_sop;
  assign app_eop    = head_eop;
  assign app_bytes  = head_bytes;
  assign app_seq    = head_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_owed <= '0;
      app_gap    <= 2'd3;
    end else begin
      cells_owed <= cells_owed + {2'b00, header_take} - {2'b00, app_valid};
      if (app_valid) begin
        app_gap <= 2'd0;
      end else if (app_gap != 2'd3) begin
        app_gap <= app_gap + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  logic crc_error_event;
  logic no_credit_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_event <= 1'b0;
      no_credit_event <= 1'b0;
    end else begin
      crc_error_event <= (app_valid & ~app_crc_ok) | (hdr_refused & hdr_granted);
      no_credit_event <= header_seen & ~hdr_granted;
    end
  end

  assign ev_crc_error = crc_error_event;
  assign ev_no_credit = no_credit_event;

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------
  logic [31:0]      stage [3];
  logic             row_in_valid;
  logic [127:0]     row_in_data;
  logic [1:0]       row_in_index;
  logic             row_in_known;
  logic [8:0]       row_in_ptr;

  assign row_in_valid = payload_word & (position[1:0] == 2'd3);
  assign row_in_data  = {in_data, stage[2], stage[1], stage[0]};
  assign row_in_index = position[3:2];
  assign row_in_known = cur_known | take_ptr;
  assign row_in_ptr   = cur_known ? cur_ptr : alloc_ptr;

  // Staging words
  for (genvar word = 0; word < 3; word++) begin : g_stage
    logic        word_clk;
    logic [31:0] word_data;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_word & (position[1:0] == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= in_data;
    end

    assign stage[word] = word_data;
  end

  // --------------------------------------------------------------------------
  // Row queue
  // --------------------------------------------------------------------------
  // Two entries, head first. A row whose pointer is not yet known belongs to
  // the live cell: it takes the pointer when it arrives and is discarded if
  // the cell is cut short first, since it was never offered.
  logic         head_held;
  logic         head_known;
  logic         head_cur;
  logic [8:0]   head_ptr;
  logic [1:0]   head_index;
  logic         spare_held;
  logic         spare_known;
  logic         spare_cur;
  logic [8:0]   spare_ptr;
  logic [1:0]   spare_index;

  // Row data stays in the slot that it was written to, and head_slot names
  // the head's slot. The slot written depends on the held flags alone, so
  // the crossbar's grant reaches one register here and not the 128-bit
  // data enables.
  logic [127:0]      slot_data [2];
  logic              head_slot;
  logic              write_slot;

  logic         accept;
  logic         head_held_now;
  logic         head_known_now;
  logic         spare_held_now;
  logic         spare_known_now;
  logic [8:0]   spare_ptr_now;
  logic         head_keep;
  logic         spare_keep;
  logic         spare_from_input;
  logic         head_ptr_load;
  logic         spare_ptr_load;
  logic         head_clk;
  logic         spare_clk;

  assign row_valid = head_held & head_known;
  assign row_bank  = head_ptr[8:7];
  assign row_addr  = {head_ptr[6:0], head_index};
  assign row_data  = slot_data[head_slot];
  assign accept    = row_valid & row_ready;

  assign head_held_now   = head_held & ~(cell_stop & ~head_known);
  assign head_known_now  = head_known | take_ptr;
  assign spare_held_now  = spare_held & ~(cell_stop & ~spare_known);
  assign spare_known_now = spare_known | take_ptr;
  assign spare_ptr_now   = spare_known ? spare_ptr : alloc_ptr;

  assign head_keep        = head_held_now & ~accept;
  assign spare_keep       = head_keep & spare_held_now;
  assign spare_from_input = row_in_valid & (head_keep ^ spare_held_now);
  assign stale_rows       = (head_held & ~head_cur) | (spare_held & ~spare_cur);

  // A row arrives with no header, so no held row is dropped in its cycle.
  // With both rows held, the head leaves in that cycle and its slot is free.
  assign write_slot = head_slot ^ (head_held & ~spare_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_held   <= 1'b0;
      head_known  <= 1'b0;
      head_cur    <= 1'b0;
      head_index  <= '0;
      head_slot   <= 1'b0;
      spare_held  <= 1'b0;
      spare_known <= 1'b0;
      spare_cur   <= 1'b0;
      spare_index <= '0;
    end else begin
      head_held  <= head_keep | spare_held_now | row_in_valid;
      spare_held <= spare_keep | spare_from_input;

      if (head_keep) begin
        head_known <= head_known_now;
        head_cur   <= head_cur & ~cell_end;
      end else if (spare_held_now) begin
        head_known <= spare_known_now;
        head_cur   <= spare_cur & ~cell_end;
        head_index <= spare_index;
        head_slot  <= ~head_slot;
      end else if (row_in_valid) begin
        head_known <= row_in_known;
        head_cur   <= 1'b1;
        head_index <= row_in_index;
        head_slot  <= write_slot;
      end

      if (spare_keep) begin
        spare_known <= spare_known_now;
        spare_cur   <= spare_cur & ~cell_end;
      end else if (spare_from_input) begin
        spare_known <= row_in_known;
        spare_cur   <= 1'b1;
        spare_index <= row_in_index;
      end
    end
  end

  // Row pointers
  // A row that stays takes a new pointer only while its own is unknown, so
  // its gate stays closed once the pointer is known. The last branch of each
  // block needs no condition, since the gate opens for no other load.
  assign head_ptr_load  = head_keep ? ~head_known : (spare_held_now | row_in_valid);
  assign spare_ptr_load = spare_keep ? ~spare_known : spare_from_input;

  erb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_ptr_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
    end else if (head_keep) begin
      head_ptr <= alloc_ptr;
    end else if (spare_held_now) begin
      head_ptr <= spare_ptr_now;
    end else begin
      head_ptr <= row_in_ptr;
    end
  end

  erb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_ptr_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_ptr <= '0;
    end else if (spare_keep) begin
      spare_ptr <= alloc_ptr;
    end else begin
      spare_ptr <= row_in_ptr;
    end
  end

  // Row slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_row;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_in_valid & (write_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= row_in_data;
    end

    assign slot_data[slot] = slot_row;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  // Rows of a cell may wait for a shared bank until the cycle after E0+4. They are then latched by the
  // SRAM by E0+7, and neither the first read of the cell nor a new owner's row reaches the SRAM before
  // E0+11. The next cell's first row cannot be held before E0+5, so the check sees only this cell's rows.
  logic [4:0] rows_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_due <= '0;
    end else begin
      rows_due <= {rows_due[3:0], crc_word};
    end
  end

  a_rows_by_e4: assert property (@(posedge clk) disable iff (!rst_n)
    rows_due[4] |-> ~spare_held & (~head_held | accept));

  a_row_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    ~(spare_keep & row_in_valid));

  a_pointer_by_crc: assert property (@(posedge clk) disable iff (!rst_n)
    crc_word |-> cur_known);

  a_answer_expected: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> (alloc_pending != 3'd0));

  a_drop_room: assert property (@(posedge clk) disable iff (!rst_n)
    (drop_count + {1'b0, drop_pushes} - {2'b00, drop_issue}) <= 3'd4);

  a_one_crc_event: assert property (@(posedge clk) disable iff (!rst_n)
    hdr_refused |-> ~app_valid);

  /* verilator lint_on SYNCASYNCNET */

endmodule
