// Sibillini-RTR package

package sibillini_pkg;

  // sizing
  localparam int VC_COUNT = 2;
  localparam int VC_BITS = (VC_COUNT > 1) ? $clog2(VC_COUNT) : 1;
  localparam int RX_REGION = 256 / VC_COUNT;
  localparam int RETRY_REGION = 512 / VC_COUNT;
  localparam int MAX_FRAME = (RX_REGION < 64) ? RX_REGION : 64;
  localparam int CREDIT_UNIT = 16;
  localparam int INITIAL_CREDIT = RX_REGION / CREDIT_UNIT;
  localparam int FRAME_TABLE = 2 * VC_COUNT;
  localparam int WRITE_FIFO_DEPTH = 12;
  localparam int PORT0_FIFO_DEPTH = 16;
  localparam int CROSSING_DEPTH = 8;
  localparam int ACK_TIMEOUT = 4096;
  localparam int FRAME_WAIT = 640;
  localparam int SOFT_RESET_CYCLES = 256;

  // word layout: bytes in [31:0], byte 0 first on the lane, K flags in [35:32]
  typedef logic [35:0] word_t;

  // control word codes in byte 0
  localparam logic [7:0] SYM_IDLE = 8'hBC;
  localparam logic [7:0] SYM_SDF = 8'hFC;
  localparam logic [7:0] SYM_EDF = 8'h7C;
  localparam logic [7:0] SYM_ACK = 8'h3C;
  localparam logic [7:0] SYM_NACK = 8'h5C;
  localparam logic [7:0] SYM_FCT = 8'h9C;
  localparam logic [7:0] SYM_INIT1 = 8'hDC;
  localparam logic [7:0] SYM_INIT2 = 8'h1C;

  // N-char codes
  localparam logic [7:0] SYM_EOP = 8'hFD;
  localparam logic [7:0] SYM_EEP = 8'hFE;
  localparam logic [7:0] SYM_FILL = 8'hFB;

  // symbol sent while a lane is in reset
  localparam logic [7:0] SYM_INVALID = 8'h00;

  // control word check, CRC-8 x^8+x^2+x+1 from 0xFF over bytes 0 to 2
  function automatic logic [7:0] control_check(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    logic [23:0] message;
    logic [7:0] crc;
    logic feedback;
    message = {byte0, byte1, byte2};
    crc = 8'hFF;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // build a control word
  function automatic word_t control_word(input logic [7:0] code, input logic [7:0] field1, input logic [7:0] field2);
    return {4'b0001, control_check(code, field1, field2), field2, field1, code};
  endfunction

  // frame CRC-16, polynomial 0x1021, over a 36-bit word MSB first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input word_t word);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 35; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // frame CRC-16 over the SDF fields {VC, sequence}
  function automatic logic [15:0] crc16_header(input logic [7:0] vc, input logic [7:0] sequence_number);
    logic [15:0] crc;
    logic [15:0] header;
    logic feedback;
    header = {vc, sequence_number};
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ header[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

endpackage
