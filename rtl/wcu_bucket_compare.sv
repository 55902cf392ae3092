// Window compare and select for one lookup path.
// The bucket a request sees is the newest window record of its bank and row,
// or the corrected SRAM or buffer copy when no record matches. Records arrive
// newest first, and two records of one decision cycle never share a bank. The
// key compare runs on every candidate in parallel with the location match, so
// only small selects follow the newest record into the commit decision.
module wcu_bucket_compare #(
  parameter  int BANKS     = 8,
  parameter  int RECORDS   = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic [BANK_BITS-1:0]              bank,
  input  logic [7:0]                        row,
  input  logic [31:0]                       key_lpn,
  input  logic [19:0]                       key_slot,
  input  logic                              use_lpn,
  input  logic                              use_slot,

  input  logic [1:0][55:0]                  memory_entry,
  input  logic [1:0]                        memory_uncorrectable,

  input  logic [RECORDS-1:0]                record_valid,
  input  logic [RECORDS-1:0][BANK_BITS-1:0] record_bank,
  input  logic [RECORDS-1:0][7:0]           record_row,
  input  logic [RECORDS-1:0][1:0][55:0]     record_entry,
  input  logic [RECORDS-1:0][1:0]           record_uncorrectable,

  output logic [1:0][55:0]                  entry,
  output logic [1:0]                        uncorrectable,
  output logic [1:0]                        key_equal
);

  localparam int CANDIDATES = RECORDS + 1;

  logic [CANDIDATES-1:0][1:0][55:0] candidate_entry;
  logic [CANDIDATES-1:0][1:0]       candidate_uncorrectable;
  logic [CANDIDATES-1:0][1:0]       candidate_key_equal;
  logic [CANDIDATES-1:0]            select;

  assign candidate_entry = {memory_entry, record_entry};
  assign candidate_uncorrectable = {memory_uncorrectable, record_uncorrectable};

  // Key compare on every candidate
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    for (genvar way = 0; way < 2; way++) begin : g_way
      logic lpn_equal;
      logic slot_equal;

      assign lpn_equal = candidate_entry[c][way][31:0] == key_lpn;
      assign slot_equal = candidate_entry[c][way][51:32] == key_slot;
      assign candidate_key_equal[c][way] = (lpn_equal | ~use_lpn) & (slot_equal | ~use_slot);
    end
  end

  // Newest matching record, else memory
  always_comb begin
    logic found;
    found = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      select[r] = ~found & record_valid[r] & (record_bank[r] == bank) & (record_row[r] == row);
      found = found | select[r];
    end
    select[RECORDS] = ~found;
  end

  always_comb begin
    entry = '0;
    uncorrectable = '0;
    key_equal = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      entry = entry | (select[index] ? candidate_entry[index] : '0);
      uncorrectable = uncorrectable | (select[index] ? candidate_uncorrectable[index] : 2'b00);
      key_equal = key_equal | (select[index] ? candidate_key_equal[index] : 2'b00);
    end
  end

endmodule
