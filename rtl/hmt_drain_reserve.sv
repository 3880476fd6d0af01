// Reservation of the two drain buffer pages, given to moves in the order of their freeze answers.
module hmt_drain_reserve
  import hmt_pkg::*;
#(
  parameter int MOVES = 8
) (
  input  logic clk,
  input  logic rst,

  // SLOTS
  input  logic [MOVES-1:0] request,
  input  logic [MOVES-1:0] clear,

  // PAGES
  input  logic [1:0] page_release,
  output logic [1:0] page_busy,
  output logic [1:0][SLOT_W-1:0] page_owner,
  output logic [MOVES-1:0] reserved
);

  // AGE ORDER
  // One bit per pair of slots (i below j) tells whether i waits longer than j.
  localparam int PAIRS = MOVES * (MOVES - 1) / 2;

  function automatic int pair(input int low, input int high);
    return low * MOVES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [MOVES-1:0] waiting;
  logic [MOVES-1:0] used;
  logic [PAIRS-1:0] older;
  logic [MOVES-1:0] arrival;
  logic [MOVES-1:0] oldest;

  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      reserved[s] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (page_busy[p] && (page_owner[p] == SLOT_W'(s))) begin
          reserved[s] = 1'b1;
        end
      end

      arrival[s] = request[s] && !clear[s] && !waiting[s] && !reserved[s] && !used[s];
    end
  end

  // A slot is oldest when every other waiting slot arrived after it.
  always_comb begin
    for (int s = 0; s < MOVES; s++) begin
      oldest[s] = waiting[s];
      for (int j = 0; j < MOVES; j++) begin
        if ((j < s) && waiting[j] && older[pair(j, s)]) begin
          oldest[s] = 1'b0;
        end

        if ((j > s) && waiting[j] && !older[pair(s, j)]) begin
          oldest[s] = 1'b0;
        end
      end
    end
  end

  // Slots that arrive in one cycle are ordered by slot number.
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int i = 0; i < MOVES; i++) begin
        for (int j = 0; j < MOVES; j++) begin
          if ((j > i) && arrival[j]) begin
            older[pair(i, j)] <= 1'b1;
          end else if ((j > i) && arrival[i]) begin
            older[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // GRANT
  logic any_free;
  logic free_page;
  logic grant;

  assign any_free = !page_busy[0] || !page_busy[1];
  assign free_page = page_busy[0];
  assign grant = any_free && (|waiting);

  logic [SLOT_W-1:0] oldest_slot;

  always_comb begin
    oldest_slot = '0;
    for (int s = 0; s < MOVES; s++) begin
      if (oldest[s]) begin
        oldest_slot = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_busy <= '0;
      page_owner <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (page_release[p]) begin
          page_busy[p] <= 1'b0;
        end
      end

      if (grant) begin
        page_busy[free_page] <= 1'b1;
        page_owner[free_page] <= oldest_slot;
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      used <= '0;
    end else begin
      for (int s = 0; s < MOVES; s++) begin
        if (clear[s]) begin
          waiting[s] <= 1'b0;
          used[s] <= 1'b0;
        end else begin
          if (arrival[s]) begin
            waiting[s] <= 1'b1;
          end

          if (grant && oldest[s]) begin
            waiting[s] <= 1'b0;
          end

          if (reserved[s]) begin
            used[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
