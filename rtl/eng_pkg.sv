// ----------------------------------------------------------------------
// eng_pkg.sv   Engine chunk tag type
// ----------------------------------------------------------------------

package eng_pkg;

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
