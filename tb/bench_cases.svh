// Directed cases written by the reference model (model/calypso_model.py --cases tests/cases)

logic [63:0] crc_cases [0:63];
logic [127:0] case_records [0:4095];

task automatic crc_self_test();
  case_file_check("tests/cases/crc8.hex");
  $readmemh("tests/cases/crc8.hex", crc_cases);
  for (int i = 0; i < 64; i++)
    expect_value($sformatf("bench CRC-8 of %014h against the model", crc_cases[i][63:8]),
                 crc8(crc_cases[i][63:8]), crc_cases[i][7:0]);
endtask

// The files are read relative to the working folder, and $readmemh only warns when one is missing.
task automatic case_file_check(string path);
  int file;
  file = $fopen(path, "r");
  if (file == 0)
    fail($sformatf("case file %s cannot be read from the working folder", path));
  else
    $fclose(file);
endtask

task automatic case_load(string path);
  case_file_check(path);
  for (int i = 0; i < 4096; i++)
    case_records[i] = {8'hFF, 120'h0};
  $readmemh(path, case_records);
  if (case_records[0][127:120] == 8'hFF)
    fail($sformatf("case file %s holds no case", path));
endtask

// a value that the model gives, read from the block and from the bench's own count
task automatic case_expect(logic [127:0] r, string where);
  logic [11:0] addr;
  longint bench;
  addr = r[107:96];
  reg_check(addr, r[31:0], $sformatf("%s: register 0x%03h against the model", where, addr));
  bench = is_counter(addr) ? counter_expected(addr) : read_expectation(addr);
  if (bench != r[31:0])
    fail($sformatf("%s: the bench counts %0d for register 0x%03h, the model %0d", where, bench, addr, r[31:0]));
endtask

task automatic case_time(logic [31:0] value);
  jump_delta = value - mpcp_now;
  jump_at = cyc + 2;
  wait_cycles(8);
endtask

task automatic run_grant_case();
  logic [127:0] r;
  int n;
  case_load("tests/cases/grant_checks.hex");
  mpcp_frozen = 1;
  for (int i = 0; i < 4096; i++) begin
    r = case_records[i];
    case (r[127:120])
      8'h01: reg_write_wait(r[107:96], r[31:0]);
      8'h0D: case_time(r[31:0]);
      8'h02: begin
        n = int'(r[119:112]);
        if (mpcp_now != r[95:64])
          fail($sformatf("grant case: MPCP time %08h, the model has %08h", mpcp_now, r[95:64]));
        if (!r[104]) begin
          reg_write_wait(A_CTRL, n == 0 ? 32'hD : 32'hB);
          wait_cycles(8);
        end
        grant_push(n, '{start: r[63:32], length: r[31:16], llid: r[15:8], mode: r[104] ? 2'd0 : 2'd1,
                        at: -1, want: int'(r[103:96])});
        while (grant_queue_size(n) > 0)
          @(negedge clk);
        wait_cycles(3);
        if (!r[104]) begin
          reg_write_wait(A_CTRL, 32'hF);
          wait_cycles(8);
        end
      end
      8'h0E: wait_cycles(300);
      8'h03: begin
        wait_cycles(10);
        case_expect(r, "grant case");
      end
      default: break;
    endcase
  end
  mpcp_frozen = 0;
endtask

task automatic run_ingress_case();
  logic [127:0] r;
  case_load("tests/cases/ingress_rules.hex");
  for (int i = 0; i < 4096; i++) begin
    r = case_records[i];
    case (r[127:120])
      8'h01: reg_write_wait(r[107:96], r[31:0]);
      8'h05: ing_words.push_back('{data: r[63:0], queue: r[119:116], sof: r[115], eof: r[114], bytes: r[113:111],
                                   mode: {1'b0, r[109]}, at: -1});
      8'h06: begin
        while (ing_words.size() > 0)
          @(negedge clk);
        reg_write_wait(A_CTRL, r[0] ? 32'hF : 32'hE);
        wait_cycles(8);
      end
      8'h0F: begin
        wait_ingress_done();
        wait_cycles(40);
      end
      8'h03: case_expect(r, "ingress case");
      default: break;
    endcase
  end
endtask

task automatic run_envelope_case();
  logic [127:0] r;
  int n;
  int index [2];
  logic [31:0] start;
  case_load("tests/cases/envelopes.hex");
  for (int c = 0; c < 2; c++) begin
    chs[c].ready_mode = 0;
    chs[c].pattern = 7'b0001001;
  end
  header_logging = 1;
  index[0] = 0;
  index[1] = 0;
  for (int i = 0; i < 4096; i++) begin
    r = case_records[i];
    case (r[127:120])
      8'h01: reg_write_wait(r[107:96], r[31:0]);
      8'h07: fill_queue(int'(r[119:116]), 1, int'(r[111:96]));
      8'h08: begin
        n = int'(r[119:112]);
        start = mpcp_now + 32'(r[79:64]);
        for (int c = 0; c < 2; c++)
          if (n == c || n == 2)
            grant_push(c, '{start: start, length: r[95:80], llid: r[111:104], mode: 2'd0, at: -1, want: V_ACCEPT});
      end
      8'h0B: begin
        n = int'(r[119:112]);
        while (!chs[n].in_burst)
          @(negedge clk);
        wait_cycle(chs[n].burst_first + int'(r[31:0]));
        queue_frame(int'(r[107:104]), int'(r[95:80]));
      end
      8'h0C: begin
        wait_ingress_done();
        wait_channels_idle();
      end
      8'h0E: wait_cycles(300);
      8'h0A: begin
        n = int'(r[119:112]);
        if (index[n] >= header_log[n].size()) begin
          fail($sformatf("envelope case: channel %0d sent %0d headers, the model expects more", n, index[n]));
        end else begin
          expect_value($sformatf("envelope case: channel %0d header %0d queue", n, index[n]), header_log[n][index[n]][63:60], r[107:104]);
          expect_value($sformatf("envelope case: channel %0d header %0d sequence number", n, index[n]), header_log[n][index[n]][59:52], r[103:96]);
          expect_value($sformatf("envelope case: channel %0d header %0d continuation", n, index[n]), header_log[n][index[n]][51], r[88]);
          expect_value($sformatf("envelope case: channel %0d header %0d payload length", n, index[n]), header_log[n][index[n]][15:0], r[79:64]);
        end
        index[n]++;
      end
      8'h03: case_expect(r, "envelope case");
      default: break;
    endcase
  end
  for (int c = 0; c < 2; c++)
    if (header_log[c].size() != index[c])
      fail($sformatf("envelope case: channel %0d sent %0d headers, the model %0d", c, header_log[c].size(), index[c]));
  header_logging = 0;
endtask
