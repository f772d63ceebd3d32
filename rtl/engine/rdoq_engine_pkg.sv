// Engine types

package rdoq_engine_pkg;

  localparam int CG_ENTRIES = 4;
  localparam int ENTRY_BITS = 2;

  // TU descriptor as sent by the write path
  typedef struct packed {
    logic [1:0]  init_type;
    logic [5:0]  slice_qp;
    logic        empty;
    logic        row_end;
    logic        ctu_end;
    logic        last_row;
    logic        first_row;
    logic [15:0] lambda_inv;
    logic [5:0]  qp;
    logic [1:0]  comp;
    logic [1:0]  size;
  } descriptor_t;

  // One CG, or the stand-in for an empty CTU, with the fields of its TU
  typedef struct packed {
    logic        empty;
    logic [5:0]  index;
    logic [1:0]  size;
    logic [1:0]  comp;
    logic [15:0] rl;
    logic        ctu_start;
    logic        row_start;
    logic        first_row;
    logic [5:0]  slice_qp;
    logic [1:0]  init_type;
    logic        ctu_end;
    logic        row_end;
    logic        last_row;
  } item_t;

  // Neighbour flags of a CG
  typedef struct packed {
    logic [2:0] x;
    logic [2:0] y;
    logic       csbf_right;
    logic       csbf_below;
    logic       prev_gt1;
  } cg_context_t;

  // TU header passed from dispatch to the decision
  typedef struct packed {
    logic [1:0] size;
    logic [1:0] comp;
    logic       ctu_end;
    logic       row_end;
    logic       empty;
  } tu_info_t;

  // Decision result, level store sizes counted in pairs of words
  typedef struct packed {
    tu_info_t    info;
    logic        cbf;
    logic [5:0]  last_cg;
    logic [3:0]  last_pos;
    logic [7:0]  total_pairs;
    logic [7:0]  skip_pairs;
    logic [63:0] long_map;
    logic [63:0] zero_map;
  } decision_t;

  // Highest CG index of a TU of the given size code
  function automatic logic [5:0] last_cg_index(logic [1:0] size);
    return {{2{size == 2'd3}}, {2{size[1]}}, {2{size != 2'd0}}};
  endfunction

endpackage
