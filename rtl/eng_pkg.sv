// ----------------------------------------------------------------------
// eng_pkg.sv   Engine sizing parameter and chunk tag
// ----------------------------------------------------------------------

package eng_pkg;

  // Byte positions hashed per cycle (8 or 16). ENG_POSITIONS is set only
  // by the simulation build that runs the engine at 8 positions, never
  // for synthesis or sign-off.
`ifdef ENG_POSITIONS
  localparam int POSITIONS = `ENG_POSITIONS;
`else
  localparam int POSITIONS = 16;
`endif

  // Chunk tag
  typedef struct packed {
    logic        slot;
    logic        fresh;
    logic        listable;
    logic        first;
    logic        rerun;
    logic        last;
    logic        obj_last;
    logic [3:0]  hi;
    logic [10:0] chunk;
  } chunk_tag_t;

endpackage
