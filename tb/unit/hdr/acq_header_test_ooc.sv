// ============================================================================
// acq_header_test_ooc.sv : Header test with stand-in window RAMs
// ============================================================================

// Out-of-context timing only. Each carrier's six window buffers hold the
// 1,024 on-time samples in one DP16KD each, 24 in all, so the crossbar sees
// the real spread of the window RAMs.

module acq_header_test_ooc
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  epoch_restart,

  input  logic [3:0]            write_valid,
  input  logic [3:0][2:0]       write_buffer,
  input  logic [3:0][9:0]       write_address,
  input  logic [3:0][17:0]      write_data,

  input  logic [3:0]            done_valid,
  input  logic [3:0][2:0]       done_buffer,
  input  logic [3:0][47:0]      done_tag_last,
  input  logic [3:0][47:0]      done_first,
  input  logic [3:0][23:0]      done_omega,
  input  logic [3:0][15:0]      done_theta,
  input  logic [3:0][35:0]      done_metric,
  input  logic [3:0][26:0]      done_energy,
  input  logic [3:0]            done_protected,
  input  logic [3:0][7:0]       done_epoch,
  input  logic [3:0]            done_replayed,
  input  logic [3:0]            release_valid,
  input  logic [3:0][2:0]       release_buffer,

  output logic [3:0]            result_valid,
  output logic [3:0][2:0]       result_buffer,
  output logic [3:0]            result_lock,
  output logic [3:0][5:0]       result_code,

  input  logic [5:0]            num_codewords,
  input  logic [3:0]            dump_log2,
  input  logic [23:0]           bin_spacing,
  input  logic [15:0]           hdr_threshold,

  output logic                  word_valid,
  input  logic                  word_ready,
  output logic [247:0]          word_bytes,
  output logic [3:0][31:0]      locks,
  output logic [3:0][31:0]      rejects
);

  logic [9:0]            read_symbol;
  logic [3:0][5:0][17:0] read_data;

  // --------------------------------------------------------------------------
  // Window RAMs
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar b = 0; b < 6; b++) begin : g_buffer
      (* ram_style = "block" *) logic [17:0] window_ram [1024];
      logic [17:0] ram_word;

      always_ff @(posedge clk) begin
        if (write_valid[c] && write_buffer[c] == 3'(b))
          window_ram[write_address[c]] <= write_data[c];
        ram_word        <= window_ram[read_symbol];
        read_data[c][b] <= ram_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header test
  // --------------------------------------------------------------------------

  acq_header_test header_test (
    .clk            (clk),
    .rst            (rst),
    .epoch_restart  (epoch_restart),
    .done_valid     (done_valid),
    .done_buffer    (done_buffer),
    .done_tag_last  (done_tag_last),
    .done_first     (done_first),
    .done_omega     (done_omega),
    .done_theta     (done_theta),
    .done_metric    (done_metric),
    .done_energy    (done_energy),
    .done_protected (done_protected),
    .done_epoch     (done_epoch),
    .done_replayed  (done_replayed),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_symbol    (read_symbol),
    .read_data      (read_data),
    .result_valid   (result_valid),
    .result_buffer  (result_buffer),
    .result_lock    (result_lock),
    .result_code    (result_code),
    .num_codewords  (num_codewords),
    .dump_log2      (dump_log2),
    .bin_spacing    (bin_spacing),
    .hdr_threshold  (hdr_threshold),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_bytes     (word_bytes),
    .locks          (locks),
    .rejects        (rejects)
  );

endmodule
