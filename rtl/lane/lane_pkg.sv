// Descriptor formats passed between the lane's units.
package lane_pkg;

  // RING POSITIONS
  // Byte positions in a 4 KB ring count modulo 8192; the ring address is pos[11:0].
  typedef logic [12:0] pos_t;

  // LITERAL JOBS, PARSE TO HUFFMAN
  typedef enum logic [2:0] {
    LIT_RAW      = 3'd0,   // regen bytes copied from src_pos
    LIT_RLE      = 3'd1,   // regen copies of rle_byte
    LIT_HUF      = 3'd2,   // tree description at src_pos, then the streams
    LIT_TREELESS = 3'd3,   // streams at src_pos, previous table
    LIT_ERROR    = 3'd4    // no block: the frame ends in error here
  } lit_kind_t;

  typedef struct packed {
    lit_kind_t   kind;
    pos_t        src_pos;      // first byte after the literal section header
    logic [12:0] src_len;      // literal section bytes after its header (HUF, TREELESS); regen for RAW
    logic [12:0] regen;        // regenerated size, at most 4096
    logic [7:0]  rle_byte;
    logic        four_streams;
    logic        has_seq;      // compressed block: a sequence section follows
    pos_t        seq_pos;      // first byte after the sequence section header
    pos_t        block_end;    // first byte after the block
    logic [16:0] nseq;         // number of sequences, 0 allowed
    logic [7:0]  modes;        // symbol compression modes byte
    logic        first_block;  // first block of its frame
    logic        last_block;   // block with Last_Block set, or LIT_ERROR
    logic        open_end;     // raw last block issued before the frame's end was seen
  } lit_job_t;

  // BLOCK JOBS, HUFFMAN TO SEQUENCE
  typedef struct packed {
    logic        error;        // frame already in error, or the literal stage found one
    logic        has_seq;
    pos_t        seq_pos;
    pos_t        block_end;
    logic [16:0] nseq;
    logic [7:0]  modes;
    logic        first_block;
    logic        last_block;
    pos_t        lit_start;    // literal ring position of the block's first literal
    logic [12:0] lit_count;    // literals written for the block, from lit_start
  } seq_job_t;

  // COPY COMMANDS, SEQUENCE TO COPY
  typedef enum logic [1:0] {
    CMD_BLOCK     = 2'd0,      // a block starts: literals from lit_pos
    CMD_SEQ       = 2'd1,      // lit_len literals, then match_len bytes from offset back
    CMD_FRAME_END = 2'd2       // the frame ends: drain the page; release literals up to lit_pos
  } cmd_kind_t;

  typedef struct packed {
    cmd_kind_t   kind;
    pos_t        lit_pos;
    logic [12:0] lit_len;
    logic [12:0] match_len;
    logic [12:0] offset;       // 1 to 4096 bytes back
    logic        error;        // CMD_FRAME_END only
  } copy_cmd_t;

endpackage
