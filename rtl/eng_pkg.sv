// ----------------------------------------------------------------------
// eng_pkg.sv   Engine sizing parameter and chunk tag
// ----------------------------------------------------------------------

package eng_pkg;

  // Byte positions hashed per cycle (8 or 16)
  localparam int POSITIONS = 16;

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
