// Four ingress lanes and the admission and hold checks that span them.
module hmt_ingress
  import hmt_pkg::*;
#(
  parameter int MOVES = 8,
  parameter int HOLD_COUNT_W = 6
) (
  input  logic clk,
  input  logic [LANES-1:0] lane_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ready_for_traffic,
  input  logic [CLUSTER_W-1:0] cfg_cluster,

  // MESH INPUT PINS
  input  logic [LANES-1:0] mesh_in_valid,
  input  logic [LANES-1:0][CLASS_W-1:0] mesh_in_vc,
  input  logic [LANES-1:0][HDR_W-1:0] mesh_in_hdr,
  output logic [LANES-1:0][2:0] mesh_in_credit,

  // ADMISSION
  input  logic [HOLD_COUNT_W-1:0] hold_free_count,
  input  logic [LANES-1:0][2:0] oq_free,

  // BANK REQUESTS AND RESULTS
  output logic [LANES-1:0] lookup_request,
  output logic [LANES-1:0][1:0] lookup_bank,
  output logic [LANES-1:0][FT_SET_W-1:0] lookup_set,
  input  logic [LANES-1:0] lookup_grant,
  input  logic [LANES-1:0][ENTRY_W-1:0] lookup_way0,
  input  logic [LANES-1:0][ENTRY_W-1:0] lookup_way1,

  // MOVE TABLE AND HOLD LISTS
  input  logic [MOVES-1:0] mt_active,
  input  logic [MOVES-1:0][PAGE_W-1:0] mt_page,
  input  logic [MOVES-1:0][PHASE_W-1:0] mt_phase,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_old_home,
  input  logic [MOVES-1:0][TILE_W-1:0] mt_new_home,
  input  logic [MOVES-1:0] hb_nonempty,

  // DECISIONS
  output logic [LANES-1:0] dec_valid,
  output logic [LANES-1:0][KIND_W-1:0] dec_kind,
  output logic [LANES-1:0][SLOT_W-1:0] dec_slot,
  output logic [LANES-1:0] dec_owned,
  output logic [LANES-1:0][TILE_W-1:0] dec_home,
  output logic [LANES-1:0][HDR_W-1:0] dec_hdr,
  output logic [LANES-1:0] decision_next_valid,

  // ANSWERS
  output logic [LANES-1:0] ans_valid,
  output logic [LANES-1:0][HDR_W-1:0] ans_hdr,

  // PASS BUFFERS
  output logic [LANES-1:0][1:0] pass_valid,
  output logic [LANES-1:0][1:0][HDR_W-1:0] pass_hdr,
  input  logic [LANES-1:0][1:0] pass_pop,

  output logic [LANES-1:0] class_error,
  output logic [LANES-1:0] lane_clock_enable_next
);

  // HOLD BUFFER ADMISSION
  // Every lane may issue in the same cycle, so four entries are kept beyond the lookups already in flight.
  logic [LANES-1:0][2:0] lookups_in_flight;
  logic [4:0] lookups_total;
  logic hold_admit;

  always_comb begin
    lookups_total = '0;
    for (int n = 0; n < LANES; n++) begin
      lookups_total = lookups_total + 5'(lookups_in_flight[n]);
    end
  end

  assign hold_admit = (7'(hold_free_count) > 7'(lookups_total) + 7'(LANES - 1));

  // CLASS-0 CREDIT RETURN
  logic [LANES-1:0] request_lagging;
  logic request_credit_allow;

  assign request_credit_allow = ~(|request_lagging);

  // HOLD DECISIONS IN FLIGHT
  logic [MOVES-1:0] slot_held;

  always_comb begin
    slot_held = hb_nonempty;
    for (int n = 0; n < LANES; n++) begin
      for (int s = 0; s < MOVES; s++) begin
        if (dec_valid[n] && (dec_kind[n] == DECIDE_HOLD) && (dec_slot[n] == SLOT_W'(s))) begin
          slot_held[s] = 1'b1;
        end
      end
    end
  end

  // LANES
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    hmt_lane #(
      .MOVES(MOVES)
    ) u_lane (
      .clk(clk),
      .lane_clk(lane_clk[n]),
      .rst(rst),
      .scan_en(scan_en),
      .ready_for_traffic(ready_for_traffic),
      .cfg_cluster(cfg_cluster),
      .mesh_in_valid(mesh_in_valid[n]),
      .mesh_in_vc(mesh_in_vc[n]),
      .mesh_in_hdr(mesh_in_hdr[n]),
      .mesh_in_credit(mesh_in_credit[n]),
      .request_lagging(request_lagging[n]),
      .request_credit_allow(request_credit_allow),
      .hold_admit(hold_admit),
      .oq_free(oq_free[n]),
      .lookups_in_flight(lookups_in_flight[n]),
      .lookup_request(lookup_request[n]),
      .lookup_bank(lookup_bank[n]),
      .lookup_set(lookup_set[n]),
      .lookup_grant(lookup_grant[n]),
      .lookup_way0(lookup_way0[n]),
      .lookup_way1(lookup_way1[n]),
      .mt_active(mt_active),
      .mt_page(mt_page),
      .mt_phase(mt_phase),
      .mt_old_home(mt_old_home),
      .mt_new_home(mt_new_home),
      .slot_held(slot_held),
      .dec_valid(dec_valid[n]),
      .dec_kind(dec_kind[n]),
      .dec_slot(dec_slot[n]),
      .dec_owned(dec_owned[n]),
      .dec_home(dec_home[n]),
      .dec_hdr(dec_hdr[n]),
      .decision_next_valid(decision_next_valid[n]),
      .ans_valid(ans_valid[n]),
      .ans_hdr(ans_hdr[n]),
      .pass_valid(pass_valid[n]),
      .pass_hdr(pass_hdr[n]),
      .pass_pop(pass_pop[n]),
      .class_error(class_error[n]),
      .lane_clock_enable_next(lane_clock_enable_next[n])
    );
  end

endmodule
