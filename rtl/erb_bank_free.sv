// ============================================================================
// erb_bank_free.sv : free list of cell indices, two push ports
// ============================================================================
module erb_bank_free
  import erb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              al_pop,
  output logic              al_cell_valid,
  output logic [CELL_W-1:0] al_cell,
  output logic [7:0]        al_count,

  input  logic              dr_valid,
  input  logic [CELL_W-1:0] dr_cell,
  input  logic              fr_valid,
  input  logic [CELL_W-1:0] fr_cell
);

  localparam logic [CELL_W-1:0] LAST_INDEX = CELL_W'(CELLS_PER_BANK - 1);
  localparam logic [7:0]        FULL_COUNT = 8'(CELLS_PER_BANK);

  function automatic logic [CELL_W-1:0] next_index(input logic [CELL_W-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic              pop_valid;
  logic              drop_valid;
  logic              free_valid;
  logic [CELL_W-1:0] drop_cell;
  logic [CELL_W-1:0] free_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid  <= 1'b0;
      drop_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      pop_valid  <= al_pop;
      drop_valid <= dr_valid;
      free_valid <= fr_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_cell <= dr_cell;
    free_cell <= fr_cell;
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  // The list starts full, so head and tail both start at 0. A drop is
  // written at the tail and a free behind it when both arrive together.
  logic [CELL_W-1:0] head;
  logic [CELL_W-1:0] tail;
  logic [7:0]        count;
  logic [CELL_W-1:0] tail_plus_one;
  logic [CELL_W-1:0] tail_plus_two;
  logic [CELL_W-1:0] tail_next;
  logic [CELL_W-1:0] head_next;
  logic [7:0]        count_next;
  logic              tail_wrapped;

  assign tail_plus_one = next_index(tail);
  assign tail_plus_two = next_index(tail_plus_one);

  always_comb begin
    case ({drop_valid, free_valid})
      2'b11:   tail_next = tail_plus_two;
      2'b10:   tail_next = tail_plus_one;
      2'b01:   tail_next = tail_plus_one;
      default: tail_next = tail;
    endcase
  end

  assign head_next  = pop_valid ? next_index(head) : head;
  assign count_next = count + 8'(drop_valid) + 8'(free_valid) - 8'(pop_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= FULL_COUNT;
      al_count     <= '0;
      tail_wrapped <= 1'b0;
    end else begin
      head     <= head_next;
      tail     <= tail_next;
      count    <= count_next;
      al_count <= count_next;
      if (tail_next < tail) begin
        tail_wrapped <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Two pushes in one cycle always land in slots of opposite parity, so each
  // half of the list has a single write lane and the entries need no data
  // mux. This holds across the wrap only for an even CELLS_PER_BANK.
  logic              first_valid;
  logic              second_valid;
  logic [CELL_W-1:0] first_cell;
  logic [CELL_W-1:0] lane_cell [2];

  assign first_valid  = drop_valid || free_valid;
  assign second_valid = drop_valid && free_valid;
  assign first_cell   = drop_valid ? drop_cell : free_cell;
  assign lane_cell[0] = tail[0] ? free_cell : first_cell;
  assign lane_cell[1] = tail[0] ? first_cell : free_cell;

  logic [CELL_W-1:0] entry [CELLS_PER_BANK];

  for (genvar slot = 0; slot < CELLS_PER_BANK; slot++) begin : g_entry
    logic              write_enable;
    logic              entry_clk;
    logic [CELL_W-1:0] entry_q;

    assign write_enable = (first_valid && (tail == CELL_W'(slot))) || (second_valid && (tail_plus_one == CELL_W'(slot)));

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_cell[slot % 2];
    end

    assign entry[slot] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Pop response
  // --------------------------------------------------------------------------
  // The list starts full of cells 0 to CELLS_PER_BANK-1 in order, but the
  // entries have no reset. Until the tail first wraps, a slot at or beyond
  // the tail has never been written and stands for its own index.
  logic              head_written;
  logic [CELL_W-1:0] head_cell;

  assign head_written = tail_wrapped || (head < tail);
  assign head_cell    = head_written ? entry[head] : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al_cell_valid <= 1'b0;
      al_cell       <= '0;
    end else begin
      al_cell_valid <= pop_valid;
      if (pop_valid) begin
        al_cell <= head_cell;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ownership checks
  // --------------------------------------------------------------------------
  // The bitmap mirrors which cells the list holds. It feeds only the
  // assertions, so synthesis removes it. The checks need no reset term
  // because reset clears every request valid, and they compare with !== so
  // that they stay quiet while the flops are still unknown before reset.
  logic [CELLS_PER_BANK-1:0] cell_is_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_is_free <= '1;
    end else begin
      if (pop_valid) begin
        cell_is_free[head_cell] <= 1'b0;
      end
      if (drop_valid) begin
        cell_is_free[drop_cell] <= 1'b1;
      end
      if (free_valid) begin
        cell_is_free[free_cell] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    a_pop_from_empty_free_list : assert ((pop_valid !== 1'b1) || (count != 8'd0))
      else $error("erb_bank_free: pop from an empty free list");

    a_push_overflows_free_list : assert (((drop_valid || free_valid) !== 1'b1) || (count_next <= FULL_COUNT))
      else $error("erb_bank_free: push beyond %0d entries, count %0d", CELLS_PER_BANK, count);

    a_double_free_on_drop : assert ((drop_valid !== 1'b1) || !cell_is_free[drop_cell])
      else $error("erb_bank_free: double free, cell %0d pushed on dr_ while already free", drop_cell);

    a_double_free_on_free : assert ((free_valid !== 1'b1) || !cell_is_free[free_cell])
      else $error("erb_bank_free: double free, cell %0d pushed on fr_ while already free", free_cell);

    a_same_cell_on_both_ports : assert (((drop_valid && free_valid) !== 1'b1) || (drop_cell != free_cell))
      else $error("erb_bank_free: double free, cell %0d pushed on dr_ and fr_ together", drop_cell);

    a_popped_cell_held_twice : assert (((pop_valid && (count != 8'd0)) !== 1'b1) || cell_is_free[head_cell])
      else $error("erb_bank_free: cell %0d popped while already allocated", head_cell);

    a_dropped_cell_in_range : assert ((drop_valid !== 1'b1) || (int'(drop_cell) < CELLS_PER_BANK))
      else $error("erb_bank_free: cell %0d on dr_ is beyond the bank", drop_cell);

    a_freed_cell_in_range : assert ((free_valid !== 1'b1) || (int'(free_cell) < CELLS_PER_BANK))
      else $error("erb_bank_free: cell %0d on fr_ is beyond the bank", free_cell);
  end

endmodule
