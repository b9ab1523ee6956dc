// Buffer manager internal formats
package tm_buffer_pkg;

  localparam int CHUNK_WORDS = 64;
  localparam int SLOT_WORDS  = 512;
  localparam int HEAD_WORDS  = 2;

  // One SDRAM write, up to a chunk, or a bare release when count is 0
  typedef struct packed {
    logic [13:0] desc;
    logic [8:0]  col;
    logic [6:0]  count;
    logic        release_slot;
  } write_cmd_t;

  // Read of a whole slot, header words included
  typedef struct packed {
    logic [13:0] desc;
    logic [8:0]  words;
  } read_cmd_t;

  // Dispatch order toward the read data merger
  typedef struct packed {
    logic        chip;
    logic [13:0] desc;
    logic [4:0]  channel;
    logic [15:0] tag;
    logic [10:0] len;
    logic [8:0]  words;
  } order_t;

endpackage
