// ===========================================================================
// tb_fde_mbist.sv  Unit bench of the memory self-test controller
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_mbist;

  import mbist_faults::*;

  // ===========================================================================
  // Schedule
  // ===========================================================================

  localparam int OPERATIONS            = 17920;
  localparam int BACKGROUND_OPERATIONS = 2560;
  localparam int WRITES                = 8960;

  // Core cycles from the window's rise to the select's request, and from
  // the select's release to the window's fall
  localparam int GUARD_CYCLES = 32;

  // Core cycles from the accepting edge to done that the schedule may add
  // to the operations and the two waits, for the launch, the compare drain
  // and the release
  localparam int OVERHEAD_LIMIT = 2 * GUARD_CYCLES + 16;
  localparam int RUN_TIMEOUT    = OPERATIONS + 1000;

  localparam int BRANCH_MEMORIES = 3;
  localparam int TOP_MEMORIES    = 6;
  localparam int TOP_FAILS       = TOP_MEMORIES + BRANCH_MEMORIES;

  localparam int OSB  = 0;
  localparam int WORK = 1;
  localparam int BIN  = 2;

  // ===========================================================================
  // Clocks and reset
  // ===========================================================================

  logic clk_core  = 1'b0;
  logic clk_radio = 1'b0;
  logic rst_n     = 1'b1;

  localparam realtime CORE_HALF  = 3.6169;
  localparam realtime RADIO_HALF = 16.276;

  always #CORE_HALF clk_core = ~clk_core;
  always #RADIO_HALF clk_radio = ~clk_radio;

  // Functional accesses of every memory, in the clean runs only. Each level
  // stops them from the start request, as the top's start condition does,
  // and takes them up again once its hold has fallen.
  logic traffic = 1'b0;

  // ===========================================================================
  // Top level controller, six single-port memories
  // ===========================================================================

  logic                    start = 1'b0;
  logic                    check = 1'b0;
  logic                    allow = 1'b1;
  wire                     top_refused;
  wire                     top_hold;
  wire                     level_start;
  wire                     level_check;
  wire                     branch_busy;
  wire                     top_bist_clk;
  wire                     top_bist_en;
  wire                     top_clear;
  wire                     top_write;
  wire                     top_read;
  wire [7:0]               top_addr;
  wire [2:0]               top_background;
  wire                     top_value;
  wire                     top_compare;
  wire [TOP_MEMORIES-1:0]  top_port_fail;
  wire                     top_busy;
  wire                     top_zero;
  wire                     top_running;
  wire                     top_done;
  wire                     top_check_last;
  wire [TOP_FAILS-1:0]     top_fail;
  wire [2:0]               branch_fail;

  // As in the top, the branch's busy and fail bits reach the controller
  // through registers, and the branch's fail bits sit below the top's own
  logic       branch_busy_q;
  logic [2:0] branch_fail_q;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      branch_busy_q <= 1'b0;
      branch_fail_q <= '0;
    end else begin
      branch_busy_q <= branch_busy;
      branch_fail_q <= branch_fail;
    end
  end

  fde_mbist #(
    .MEMORIES  (TOP_FAILS),
    .TOP_LEVEL (1)
  ) u_top_mbist (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start              (start),
    .check              (check),
    .allow              (allow),
    .refused            (top_refused),
    .hold               (top_hold),
    .level_start        (level_start),
    .level_check        (level_check),
    .levels_busy        (branch_busy_q),
    .bist_clk           (top_bist_clk),
    .bist_en            (top_bist_en),
    .clear              (top_clear),
    .write              (top_write),
    .read               (top_read),
    .addr               (top_addr),
    .background         (top_background),
    .value              (top_value),
    .compare            (top_compare),
    .port_fail          ({top_port_fail, branch_fail_q}),
    .busy               (top_busy),
    .zero_start         (top_zero),
    .running            (top_running),
    .done               (top_done),
    .check_last         (top_check_last),
    .fail               (top_fail)
  );

  // Random functional reads and writes while the level is not held
  logic [TOP_MEMORIES-1:0] top_access_q       = '0;
  logic [TOP_MEMORIES-1:0] top_access_write_q = '0;
  logic [7:0]              access_addr_q      = '0;
  logic [63:0]             access_data_q      = '0;

  always @(posedge clk_core) begin
    top_access_q       <= (traffic && !start && !top_hold) ? TOP_MEMORIES'($urandom) : '0;
    top_access_write_q <= TOP_MEMORIES'($urandom);
    access_addr_q      <= 8'($urandom);
    access_data_q      <= {$urandom, $urandom};
  end

  // Every macro of a level takes the controller's operation
  wire        top_mem_write [0:TOP_MEMORIES-1];
  wire        top_mem_read  [0:TOP_MEMORIES-1];
  wire [7:0]  top_mem_addr  [0:TOP_MEMORIES-1];
  wire [63:0] top_mem_data  [0:TOP_MEMORIES-1];
  wire [63:0] top_rd_data   [0:TOP_MEMORIES-1];

  for (genvar memory = 0; memory < TOP_MEMORIES; memory++) begin : top_memory
    assign top_mem_write[memory] = top_write;
    assign top_mem_read[memory]  = top_read;
    assign top_mem_addr[memory]  = top_addr;

    mem_1p256x64 u_mem (
      .clk        (clk_core),
      .en         (top_access_q[memory]),
      .wr         (top_access_write_q[memory]),
      .addr       (access_addr_q),
      .wr_data    (access_data_q),
      .wr_mask    ({64{1'b1}}),
      .rd_data    (top_rd_data[memory]),
      .scan_en    (1'b0),
      .bist_clk   (top_bist_clk),
      .bist_en    (top_bist_en),
      .bist_write (top_mem_write[memory]),
      .bist_read  (top_mem_read[memory]),
      .bist_addr  (top_mem_addr[memory]),
      .bist_data  (top_mem_data[memory])
    );

    fde_mbist_port #(
      .WIDTH (64)
    ) u_test (
      .clk                (top_bist_clk),
      .rst_n              (rst_n),
      .clear              (top_clear),
      .background         (top_background),
      .value              (top_value),
      .compare            (top_compare),
      .mem_data           (top_mem_data[memory]),
      .mem_rd_data        (top_rd_data[memory]),
      .fail               (top_port_fail[memory])
    );
  end

  // ===========================================================================
  // Branch controller, two two-port memories and one single-port memory
  // ===========================================================================

  // The start reaches the branch through a register and the check
  // straight, as in the branch
  logic branch_start_q;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      branch_start_q <= 1'b0;
    end else begin
      branch_start_q <= level_start;
    end
  end

  wire                       branch_bist_clk;
  wire                       branch_bist_en;
  wire                       branch_clear;
  wire                       branch_write;
  wire                       branch_read;
  wire [7:0]                 branch_addr;
  wire [2:0]                 branch_background;
  wire                       branch_value;
  wire                       branch_compare;
  wire [BRANCH_MEMORIES-1:0] branch_port_fail;
  wire                       branch_refused;
  wire                       branch_hold;
  wire                       branch_zero;
  wire                       branch_running;
  wire                       branch_done;
  wire                       branch_check_last;

  fde_mbist #(
    .MEMORIES  (BRANCH_MEMORIES),
    .TOP_LEVEL (0)
  ) u_branch_mbist (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start              (branch_start_q),
    .check              (level_check),
    .allow              (1'b1),
    .refused            (branch_refused),
    .hold               (branch_hold),
    .level_start        (),
    .level_check        (),
    .levels_busy        (1'b0),
    .bist_clk           (branch_bist_clk),
    .bist_en            (branch_bist_en),
    .clear              (branch_clear),
    .write              (branch_write),
    .read               (branch_read),
    .addr               (branch_addr),
    .background         (branch_background),
    .value              (branch_value),
    .compare            (branch_compare),
    .port_fail          (branch_port_fail),
    .busy               (branch_busy),
    .zero_start         (branch_zero),
    .running            (branch_running),
    .done               (branch_done),
    .check_last         (branch_check_last),
    .fail               (branch_fail)
  );

  // Test ports of the three memories, 32-bit words widened for the monitor
  wire        branch_mem_write [0:BRANCH_MEMORIES-1];
  wire        branch_mem_read  [0:BRANCH_MEMORIES-1];
  wire [7:0]  branch_mem_addr  [0:BRANCH_MEMORIES-1];
  wire [63:0] branch_mem_data  [0:BRANCH_MEMORIES-1];
  wire [31:0] osb_data;
  wire [31:0] work_data;
  wire [31:0] osb_rd_data;
  wire [31:0] work_rd_data;
  wire [63:0] bin_rd_data;

  assign branch_mem_data[OSB]  = {32'd0, osb_data};
  assign branch_mem_data[WORK] = {32'd0, work_data};

  for (genvar memory = 0; memory < BRANCH_MEMORIES; memory++) begin : branch_memory
    assign branch_mem_write[memory] = branch_write;
    assign branch_mem_read[memory]  = branch_read;
    assign branch_mem_addr[memory]  = branch_addr;
  end

  // Random functional accesses of the FFT work and bin memories while the
  // branch is not held
  logic       work_write_q = 1'b0;
  logic       work_read_q  = 1'b0;
  logic       bin_access_q = 1'b0;
  logic       bin_write_q  = 1'b0;
  wire        branch_traffic;

  assign branch_traffic = traffic && !start && !top_hold && !branch_hold;

  always @(posedge clk_core) begin
    work_write_q <= branch_traffic && 1'($urandom);
    work_read_q  <= branch_traffic && 1'($urandom);
    bin_access_q <= branch_traffic && 1'($urandom);
    bin_write_q  <= 1'($urandom);
  end

  // Capture of the overlap-save buffer, with a sample on every radio cycle
  // while traffic runs. Its writes stop in the branch's window, and its
  // early word copy waits.
  logic [23:0] sample_q = '0;

  always @(posedge clk_radio) begin
    sample_q <= 24'($urandom);
  end

  wire        osb_wr_en;
  wire [7:0]  osb_wr_addr;
  wire [31:0] osb_wr_data;
  wire        osb_rd_en;
  wire [7:0]  osb_rd_addr;
  wire [7:0]  osb_blk_count;

  fde_osb u_osb (
    .clk_radio        (clk_radio),
    .rst_radio_n      (rst_n),
    .smp_valid        (traffic),
    .smp_data         (sample_q),
    .cap_en           (1'b1),
    .clk_core         (clk_core),
    .rst_core_n       (rst_n),
    .rst_radio_core_n (rst_n),
    .rst_track_n      (rst_n),
    .adv              (1'b1),
    .scan_en          (1'b0),
    .test_window      (branch_busy),
    .buf_wr_en        (osb_wr_en),
    .buf_wr_addr      (osb_wr_addr),
    .buf_wr_data      (osb_wr_data),
    .buf_rd_en        (osb_rd_en),
    .buf_rd_addr      (osb_rd_addr),
    .buf_rd_data      (osb_rd_data),
    .fft_rd_en        (1'b0),
    .fft_rd_addr      (8'd0),
    .early_words      (),
    .blk_count        (osb_blk_count),
    .radio_idle       ()
  );

  // Overlap-save buffer: write on the radio clock, read on the core clock
  mem_2p256x32 u_osb_mem (
    .wr_clk     (clk_radio),
    .wr_en      (osb_wr_en),
    .wr_addr    (osb_wr_addr),
    .wr_data    (osb_wr_data),
    .rd_clk     (clk_core),
    .rd_en      (osb_rd_en),
    .rd_addr    (osb_rd_addr),
    .rd_data    (osb_rd_data),
    .scan_en    (1'b0),
    .bist_clk   (branch_bist_clk),
    .bist_en    (branch_bist_en),
    .bist_write (branch_mem_write[OSB]),
    .bist_read  (branch_mem_read[OSB]),
    .bist_addr  (branch_mem_addr[OSB]),
    .bist_data  (osb_data)
  );

  fde_mbist_port #(
    .WIDTH (32)
  ) u_osb_test (
    .clk                (branch_bist_clk),
    .rst_n              (rst_n),
    .clear              (branch_clear),
    .background         (branch_background),
    .value              (branch_value),
    .compare            (branch_compare),
    .mem_data           (osb_data),
    .mem_rd_data        (osb_rd_data),
    .fail               (branch_port_fail[OSB])
  );

  // FFT work memory, both ports on the core clock
  mem_2p256x32 u_work_mem (
    .wr_clk     (clk_core),
    .wr_en      (work_write_q),
    .wr_addr    (access_addr_q),
    .wr_data    (access_data_q[31:0]),
    .rd_clk     (clk_core),
    .rd_en      (work_read_q),
    .rd_addr    (~access_addr_q),
    .rd_data    (work_rd_data),
    .scan_en    (1'b0),
    .bist_clk   (branch_bist_clk),
    .bist_en    (branch_bist_en),
    .bist_write (branch_mem_write[WORK]),
    .bist_read  (branch_mem_read[WORK]),
    .bist_addr  (branch_mem_addr[WORK]),
    .bist_data  (work_data)
  );

  fde_mbist_port #(
    .WIDTH (32)
  ) u_work_test (
    .clk                (branch_bist_clk),
    .rst_n              (rst_n),
    .clear              (branch_clear),
    .background         (branch_background),
    .value              (branch_value),
    .compare            (branch_compare),
    .mem_data           (work_data),
    .mem_rd_data        (work_rd_data),
    .fail               (branch_port_fail[WORK])
  );

  // Bin memory
  mem_1p256x64 u_bin_mem (
    .clk        (clk_core),
    .en         (bin_access_q),
    .wr         (bin_write_q),
    .addr       (access_addr_q),
    .wr_data    (access_data_q),
    .wr_mask    ({64{1'b1}}),
    .rd_data    (bin_rd_data),
    .scan_en    (1'b0),
    .bist_clk   (branch_bist_clk),
    .bist_en    (branch_bist_en),
    .bist_write (branch_mem_write[BIN]),
    .bist_read  (branch_mem_read[BIN]),
    .bist_addr  (branch_mem_addr[BIN]),
    .bist_data  (branch_mem_data[BIN])
  );

  fde_mbist_port #(
    .WIDTH (64)
  ) u_bin_test (
    .clk                (branch_bist_clk),
    .rst_n              (rst_n),
    .clear              (branch_clear),
    .background         (branch_background),
    .value              (branch_value),
    .compare            (branch_compare),
    .mem_data           (branch_mem_data[BIN]),
    .mem_rd_data        (bin_rd_data),
    .fail               (branch_port_fail[BIN])
  );

  // ===========================================================================
  // Errors
  // ===========================================================================

  string current_case = "reset";
  int    errors       = 0;
  int    case_errors  = 0;

  // The first 10 errors of each case are printed, so that every failing
  // case shows, and the run goes on to its summary
  task automatic report_error(string message);
    errors++;
    case_errors++;
    if (case_errors <= 10) begin
      $error("CASE %s: %s", current_case, message);
    end
  endtask

  // ===========================================================================
  // March reference
  // ===========================================================================

  // Background k sets bit i where bit k-1 of i is 0; background 0 is zero
  function automatic logic [63:0] pattern(int background, bit value, int width);
    logic [63:0] word;

    for (int index = 0; index < 64; index++) begin
      word[index] = (background == 0) ? value : value ^ ~index[background - 1];
    end
    if (width == 32) begin
      word[63:32] = 32'd0;
    end
    return word;
  endfunction

  // Operation number index of a run: M0 up(w0), M1 up(r0,w1), M2 up(r1,w0),
  // M3 down(r0,w1), M4 down(r1,w0), M5 up(r0), for backgrounds 0 to 6
  typedef struct {
    int background;
    int element;
    bit write;
    int address;
    bit value;
  } operation_t;

  function automatic operation_t operation_of(int index);
    operation_t operation;
    int         rest;
    int         step;

    operation.background = index / BACKGROUND_OPERATIONS;
    rest                 = index % BACKGROUND_OPERATIONS;
    if (rest < 256) begin
      operation.element = 0;
      operation.write   = 1'b1;
      operation.address = rest;
      operation.value   = 1'b0;
    end else if (rest < 2304) begin
      operation.element = (rest - 256) / 512 + 1;
      step              = (rest - 256) % 512;
      operation.write   = step[0];
      operation.address = step / 2;
      if (operation.element >= 3) begin
        operation.address = 255 - operation.address;
      end
      if (operation.write) begin
        operation.value = (operation.element == 1) || (operation.element == 3);
      end else begin
        operation.value = (operation.element == 2) || (operation.element == 4);
      end
    end else begin
      operation.element = 5;
      operation.write   = 1'b0;
      operation.address = rest - 2304;
      operation.value   = 1'b0;
    end
    return operation;
  endfunction

  // ===========================================================================
  // Monitor of the memories' test ports
  // ===========================================================================

  // Index 0 to 2 are the branch's memories, 3 to 8 the top's
  localparam int MEMORIES = BRANCH_MEMORIES + TOP_MEMORIES;

  string memory_names [0:MEMORIES-1] = '{"osb", "work", "bin", "cov0", "cov1", "cov2", "cov3", "wgt0", "wgt1"};
  int    memory_width [0:MEMORIES-1] = '{32, 32, 64, 64, 64, 64, 64, 64, 64};

  int operations      [0:MEMORIES-1];
  int first_edge      [0:MEMORIES-1];
  int last_edge       [0:MEMORIES-1];
  int sequence_errors [0:MEMORIES-1];

  // Edges of each level's test clock since the start of a case
  int branch_edges = 0;
  int top_edges    = 0;

  task automatic clear_monitor();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      operations[memory]      = 0;
      first_edge[memory]      = -1;
      last_edge[memory]       = -1;
      sequence_errors[memory] = 0;
    end
    branch_edges = 0;
    top_edges    = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_accesses[port] = 0;
      port_changes[port]  = 0;
    end
    branch_waits = 0;
    top_waits    = 0;
  endtask

  task automatic observe(int memory, int edge_number, logic write, logic read, logic [7:0] address,
                         logic [63:0] data, logic bist_en);
    operation_t operation;
    string      message;

    if (rst_n && $isunknown({write, read})) begin
      report_error($sformatf("%s: unknown test access at test clock edge %0d", memory_names[memory], edge_number));
      return;
    end
    if ((!write && !read) || !rst_n) begin
      return;
    end

    if (operations[memory] >= OPERATIONS) begin
      sequence_errors[memory]++;
      if (sequence_errors[memory] <= 3) begin
        report_error($sformatf("%s: operation %0d beyond the schedule", memory_names[memory], operations[memory]));
      end
      operations[memory]++;
      return;
    end

    message   = "";
    operation = operation_of(operations[memory]);
    if (write && read) begin
      message = "write and read together";
    end else if (write != operation.write) begin
      message = $sformatf("%s, expected %s", write ? "write" : "read", operation.write ? "write" : "read");
    end else if (address !== 8'(operation.address)) begin
      message = $sformatf("address %0d, expected %0d", address, operation.address);
    end else if (write && data !== pattern(operation.background, operation.value, memory_width[memory])) begin
      message = $sformatf("data %h, expected %h", data, pattern(operation.background, operation.value,
                                                                 memory_width[memory]));
    end else if (bist_en !== 1'b1) begin
      message = "test port not selected";
    end

    if (message != "") begin
      sequence_errors[memory]++;
      if (sequence_errors[memory] <= 3) begin
        report_error($sformatf("%s: operation %0d (background %0d, element M%0d, address %0d): %s",
                               memory_names[memory], operations[memory], operation.background, operation.element,
                               operation.address, message));
      end
    end

    if (first_edge[memory] < 0) begin
      first_edge[memory] = edge_number;
    end
    last_edge[memory] = edge_number;
    operations[memory]++;
  endtask

  always @(posedge branch_bist_clk) begin
    branch_edges++;
    for (int memory = 0; memory < BRANCH_MEMORIES; memory++) begin
      observe(memory, branch_edges, branch_mem_write[memory], branch_mem_read[memory], branch_mem_addr[memory],
              branch_mem_data[memory], branch_bist_en);
    end
  end

  always @(posedge top_bist_clk) begin
    top_edges++;
    for (int memory = 0; memory < TOP_MEMORIES; memory++) begin
      observe(BRANCH_MEMORIES + memory, top_edges, top_mem_write[memory], top_mem_read[memory], top_mem_addr[memory],
              top_mem_data[memory], top_bist_en);
    end
  end

  // ===========================================================================
  // Select and clock order
  // ===========================================================================

  // The test port must be selected for a whole core cycle before each edge
  // of the test clock and stay selected for a whole cycle after it. The
  // times are taken at the changes, since the select changes at the core
  // clock's falling edges.
  realtime branch_select_time = 0.0;
  realtime top_select_time    = 0.0;
  realtime branch_edge_time   = 0.0;
  realtime top_edge_time      = 0.0;

  always @(posedge branch_bist_clk) begin
    if (rst_n && (branch_bist_en !== 1'b1 || $realtime - branch_select_time < 2 * CORE_HALF)) begin
      report_error($sformatf("branch test clock edge at %0t without the select in the core cycle before it", $time));
    end
    branch_edge_time = $realtime;
  end

  always @(posedge top_bist_clk) begin
    if (rst_n && (top_bist_en !== 1'b1 || $realtime - top_select_time < 2 * CORE_HALF)) begin
      report_error($sformatf("top test clock edge at %0t without the select in the core cycle before it", $time));
    end
    top_edge_time = $realtime;
  end

  always @(negedge branch_bist_en) begin
    if (rst_n && $realtime - branch_edge_time < 2 * CORE_HALF) begin
      report_error($sformatf("branch select released at %0t within a core cycle of a test clock edge", $time));
    end
  end

  always @(negedge top_bist_en) begin
    if (rst_n && $realtime - top_edge_time < 2 * CORE_HALF) begin
      report_error($sformatf("top select released at %0t within a core cycle of a test clock edge", $time));
    end
  end

  // The select may change only while the core clock and the level's test
  // clock are low. A macro takes its clock from the selected port, so a
  // select that changes while the functional clock is high cuts that
  // clock's high phase short (rise) or gives the macro a late rising edge
  // (fall), at which it samples its functional inputs. Changes with the
  // radio clock high are counted for the summary.
  int select_changes     = 0;
  int core_high_changes  = 0;
  int radio_high_changes = 0;

  always @(branch_bist_en) begin
    if (rst_n) begin
      if (branch_bist_clk !== 1'b0) begin
        report_error($sformatf("branch select changed at %0t with the test clock high", $time));
      end
      if (clk_core !== 1'b0) begin
        report_error($sformatf("branch select changed at %0t with the core clock high", $time));
      end
      select_changes++;
      core_high_changes  += (clk_core === 1'b1) ? 1 : 0;
      radio_high_changes += (clk_radio === 1'b1) ? 1 : 0;
    end
    branch_select_time = $realtime;
  end

  always @(top_bist_en) begin
    if (rst_n) begin
      if (top_bist_clk !== 1'b0) begin
        report_error($sformatf("top select changed at %0t with the test clock high", $time));
      end
      if (clk_core !== 1'b0) begin
        report_error($sformatf("top select changed at %0t with the core clock high", $time));
      end
      select_changes++;
      core_high_changes += (clk_core === 1'b1) ? 1 : 0;
    end
    top_select_time = $realtime;
  end

  // ===========================================================================
  // Functional accesses around the select
  // ===========================================================================

  // No functional access (MEN of the port) may come at the last edge of a
  // port's functional clock before a change of its BIST_EN, nor at the
  // first edge after it. The pins are those of the macros.
  localparam int PORTS = 11;

  string port_names [0:PORTS-1] = '{"osb write", "osb read", "work write", "work read", "bin", "cov0", "cov1", "cov2",
                                    "cov3", "wgt0", "wgt1"};

  wire [PORTS-1:0] port_clock;
  wire [PORTS-1:0] port_access;
  wire [PORTS-1:0] port_select;

  assign port_clock[0]  = u_osb_mem.u_macro.A_CLK;
  assign port_access[0] = u_osb_mem.u_macro.A_MEN;
  assign port_select[0] = u_osb_mem.u_macro.A_BIST_EN;
  assign port_clock[1]  = u_osb_mem.u_macro.B_CLK;
  assign port_access[1] = u_osb_mem.u_macro.B_MEN;
  assign port_select[1] = u_osb_mem.u_macro.B_BIST_EN;
  assign port_clock[2]  = u_work_mem.u_macro.A_CLK;
  assign port_access[2] = u_work_mem.u_macro.A_MEN;
  assign port_select[2] = u_work_mem.u_macro.A_BIST_EN;
  assign port_clock[3]  = u_work_mem.u_macro.B_CLK;
  assign port_access[3] = u_work_mem.u_macro.B_MEN;
  assign port_select[3] = u_work_mem.u_macro.B_BIST_EN;
  assign port_clock[4]  = u_bin_mem.u_macro.A_CLK;
  assign port_access[4] = u_bin_mem.u_macro.A_MEN;
  assign port_select[4] = u_bin_mem.u_macro.A_BIST_EN;

  for (genvar memory = 0; memory < TOP_MEMORIES; memory++) begin : top_port
    assign port_clock[5 + memory]  = top_memory[memory].u_mem.u_macro.A_CLK;
    assign port_access[5 + memory] = top_memory[memory].u_mem.u_macro.A_MEN;
    assign port_select[5 + memory] = top_memory[memory].u_mem.u_macro.A_BIST_EN;
  end

  // Counts since the start of a case
  int port_accesses [0:PORTS-1];
  int port_changes  [0:PORTS-1];
  int guarded_changes = 0;

  for (genvar port = 0; port < PORTS; port++) begin : guard
    logic access_last = 1'b0;
    logic check_next  = 1'b0;

    always @(posedge port_clock[port]) begin
      if (rst_n && port_access[port] === 1'b1) begin
        port_accesses[port]++;
        if (check_next) begin
          report_error($sformatf("%s: functional access at %0t, the first edge after a select change",
                                 port_names[port], $time));
        end
        access_last = 1'b1;
      end else begin
        access_last = 1'b0;
      end
      check_next = 1'b0;
    end

    always @(port_select[port]) begin
      if (rst_n) begin
        if (access_last) begin
          report_error($sformatf("%s: functional access at the last edge before the select change at %0t",
                                 port_names[port], $time));
        end
        port_changes[port]++;
        guarded_changes++;
        check_next = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Core cycles, waits and zeroing starts
  // ===========================================================================

  int cycle              = 0;
  int branch_zero_starts = 0;
  int top_zero_starts    = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  always @(negedge clk_core) begin
    if (rst_n && branch_zero) begin
      branch_zero_starts++;
      if (branch_bist_en) begin
        report_error("branch zeroing pass started with the test port still selected");
      end
      if (branch_busy) begin
        report_error("branch zeroing pass started with the window open");
      end
    end
    if (rst_n && top_zero) begin
      top_zero_starts++;
      if (top_bist_en) begin
        report_error("top zeroing pass started with the test port still selected");
      end
      if (top_busy) begin
        report_error("top zeroing pass started with the window open");
      end
    end
  end

  // The window (busy) rises at the accepting edge. The select rises in the
  // low phase after the 32nd core edge from there, and the window falls at
  // the 32nd core edge after the low phase in which the select fell.
  int branch_window_edge  = 0;
  int top_window_edge     = 0;
  int branch_release_edge = 0;
  int top_release_edge    = 0;
  int branch_waits        = 0;
  int top_waits           = 0;

  always @(posedge branch_busy) begin
    branch_window_edge = cycle;
  end

  always @(posedge top_busy) begin
    top_window_edge = cycle;
  end

  always @(posedge branch_bist_en) begin
    if (rst_n) begin
      branch_waits++;
      if (cycle - branch_window_edge != GUARD_CYCLES) begin
        report_error($sformatf("branch select %0d core edges after the window, expected %0d",
                               cycle - branch_window_edge, GUARD_CYCLES));
      end
    end
  end

  always @(posedge top_bist_en) begin
    if (rst_n) begin
      top_waits++;
      if (cycle - top_window_edge != GUARD_CYCLES) begin
        report_error($sformatf("top select %0d core edges after the window, expected %0d",
                               cycle - top_window_edge, GUARD_CYCLES));
      end
    end
  end

  always @(negedge branch_bist_en) begin
    branch_release_edge = cycle;
  end

  always @(negedge top_bist_en) begin
    top_release_edge = cycle;
  end

  always @(negedge branch_busy) begin
    if (rst_n) begin
      branch_waits++;
      if (cycle - branch_release_edge != GUARD_CYCLES) begin
        report_error($sformatf("branch window fell %0d core edges after the select, expected %0d",
                               cycle - branch_release_edge, GUARD_CYCLES));
      end
    end
  end

  always @(negedge top_busy) begin
    if (rst_n) begin
      top_waits++;
      if (cycle - top_release_edge != GUARD_CYCLES) begin
        report_error($sformatf("top window fell %0d core edges after the select, expected %0d",
                               cycle - top_release_edge, GUARD_CYCLES));
      end
    end
  end

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A fault case plants one fault in the memory given by its index in the
  // monitor's order and expects that memory's fail bit alone. A fault
  // outside March C- is expected to be missed, and is reported as such.
  typedef struct {
    string  name;
    int     memory;
    fault_t fault;
    bit     outside;
  } case_t;

  case_t cases [$];

  function automatic string path_of(int memory);
    string names [0:BRANCH_MEMORIES-1] = '{"u_osb_mem", "u_work_mem", "u_bin_mem"};

    if (memory < BRANCH_MEMORIES) begin
      return $sformatf("tb_fde_mbist.%s.u_macro", names[memory]);
    end
    return $sformatf("tb_fde_mbist.top_memory[%0d].u_mem.u_macro", memory - BRANCH_MEMORIES);
  endfunction

  function automatic void add_case(string name, int memory, kind_t kind, int word, int bit_index, bit value,
                                   bit rising, int aggressor_word, int aggressor_bit, int after_writes,
                                   bit outside = 1'b0);
    case_t entry;

    entry.name                 = name;
    entry.memory               = memory;
    entry.outside              = outside;
    entry.fault.kind           = kind;
    entry.fault.word           = word;
    entry.fault.bit_index      = bit_index;
    entry.fault.value          = value;
    entry.fault.rising         = rising;
    entry.fault.aggressor_word = aggressor_word;
    entry.fault.aggressor_bit  = aggressor_bit;
    entry.fault.after_writes   = after_writes;
    cases.push_back(entry);
  endfunction

  // Every fault kind on each shape. Victims sit at the first and last
  // word and bit and in between. Each coupling inside a word joins two
  // bits that differ in one background only (bits 15 and 31 in background
  // 5, bits 31 and 63 in background 6), so only that background finds it.
  // A last-read flip lands after the last write, so only the last read of
  // the test, at word 255, sees it.
  function automatic void add_fault_cases();
    //       name                   memory kind                 word bit value rise aggressor  writes
    add_case("2p_stuck_at_0",       OSB,   STUCK_AT,            0,   31, 1'b0, 1'b0, 0,   0,  0);
    add_case("2p_stuck_at_1",       WORK,  STUCK_AT,            255, 0,  1'b1, 1'b0, 0,   0,  0);
    add_case("2p_transition_up",    OSB,   TRANSITION,          128, 17, 1'b0, 1'b1, 0,   0,  0);
    add_case("2p_transition_down",  WORK,  TRANSITION,          77,  30, 1'b0, 1'b0, 0,   0,  0);
    add_case("2p_idempotent_words", OSB,   COUPLING_IDEMPOTENT, 200, 4,  1'b1, 1'b1, 13,  22, 0);
    add_case("2p_inversion_words",  WORK,  COUPLING_INVERSION,  5,   9,  1'b0, 1'b0, 250, 9,  0);
    add_case("2p_idempotent_bits",  OSB,   COUPLING_IDEMPOTENT, 99,  31, 1'b1, 1'b1, 99,  15, 0);
    add_case("2p_inversion_bits",   WORK,  COUPLING_INVERSION,  180, 2,  1'b0, 1'b1, 180, 3,  0);
    add_case("2p_decoder_alias",    OSB,   DECODER_ALIAS,       64,  0,  1'b0, 1'b0, 191, 0,  0);
    add_case("2p_decoder_open",     WORK,  DECODER_OPEN,        0,   0,  1'b0, 1'b0, 0,   0,  0);
    add_case("2p_last_read",        OSB,   LATE_FLIP,           255, 31, 1'b0, 1'b0, 0,   0,  WRITES);

    add_case("1p_stuck_at_0",       3,     STUCK_AT,            0,   63, 1'b0, 1'b0, 0,   0,  0);
    add_case("1p_stuck_at_1",       8,     STUCK_AT,            255, 0,  1'b1, 1'b0, 0,   0,  0);
    add_case("1p_transition_up",    BIN,   TRANSITION,          128, 40, 1'b0, 1'b1, 0,   0,  0);
    add_case("1p_transition_down",  4,     TRANSITION,          77,  33, 1'b0, 1'b0, 0,   0,  0);
    add_case("1p_idempotent_words", 5,     COUPLING_IDEMPOTENT, 13,  50, 1'b0, 1'b0, 200, 7,  0);
    add_case("1p_inversion_words",  6,     COUPLING_INVERSION,  250, 1,  1'b0, 1'b1, 3,   62, 0);
    add_case("1p_idempotent_bits",  7,     COUPLING_IDEMPOTENT, 42,  63, 1'b1, 1'b1, 42,  31, 0);
    add_case("1p_inversion_bits",   BIN,   COUPLING_INVERSION,  211, 0,  1'b0, 1'b0, 211, 1,  0);
    add_case("1p_decoder_alias",    3,     DECODER_ALIAS,       255, 0,  1'b0, 1'b0, 0,   0,  0);
    add_case("1p_decoder_open",     8,     DECODER_OPEN,        255, 0,  1'b0, 1'b0, 0,   0,  0);
    add_case("1p_last_read",        6,     LATE_FLIP,           255, 63, 1'b0, 1'b0, 0,   0,  WRITES);

    // A read that flips its cell but returns the stored word is followed
    // by a write to the same word in M1 to M4, and by no read in M5, so
    // March C- has no read to see it.
    add_case("2p_deceptive_read",   WORK,  DECEPTIVE_READ,      100, 7,  1'b0, 1'b0, 0,   0,  0,     1'b1);
    add_case("1p_deceptive_read",   BIN,   DECEPTIVE_READ,      100, 7,  1'b0, 1'b0, 0,   0,  0,     1'b1);
  endfunction

  // ===========================================================================
  // One run
  // ===========================================================================

  int runs          = 0;
  int fault_cases   = 0;
  int found_cases   = 0;
  int outside_cases = 0;
  int outside_found = 0;
  int branch_cycles = -1;
  int top_cycles    = -1;
  int branch_run_edges = -1;
  int top_run_edges    = -1;
  int first_operation  = -1;
  int last_operation   = -1;
  int top_length    = -1;
  int branch_length = -1;

  // The start request is high at core edge A. The lengths are the core
  // cycles from edge A to the first falling edge at which the top's done
  // is high, and at which the branch's busy is low again. With second
  // set, a start in the middle of the test must be refused. In a clean
  // run the top's fail bits must read 0 from edge A on, even after a run
  // that set them.
  task automatic run(bit compare_check, bit second = 1'b0, bit clean = 1'b0);
    int start_cycle;
    int waited;
    bit top_finished;
    bit branch_finished;
    bit refused_seen;
    int stale_cycle;

    clear_monitor();
    branch_zero_starts = 0;
    top_zero_starts    = 0;

    @(negedge clk_core);
    start = 1'b1;
    check = compare_check;
    @(posedge clk_core);
    start_cycle = cycle;
    @(negedge clk_core);
    start = 1'b0;
    check = 1'b0;

    top_length      = -1;
    branch_length   = -1;
    top_finished    = 1'b0;
    branch_finished = 1'b0;
    refused_seen    = 1'b0;
    stale_cycle     = -1;
    waited          = 0;
    while (!(top_finished && branch_finished) && waited < RUN_TIMEOUT) begin
      if (second && waited == OPERATIONS / 2) begin
        start = 1'b1;
        #0.1;
        refused_seen = top_refused;
        @(negedge clk_core);
        start = 1'b0;
      end else begin
        @(negedge clk_core);
      end
      waited++;

      if (!top_finished && top_done) begin
        top_finished = 1'b1;
        top_length   = cycle - start_cycle;
      end
      if (!branch_finished && waited > 4 && !branch_busy) begin
        branch_finished = 1'b1;
        branch_length   = cycle - start_cycle;
      end
      if (clean && stale_cycle < 0 && top_fail !== '0) begin
        stale_cycle = cycle - start_cycle;
        report_error($sformatf("top fail bits %b read %0d cycles after the start of a clean run", top_fail,
                               stale_cycle));
      end
    end

    if (!(top_finished && branch_finished)) begin
      report_error($sformatf("no end after %0d cycles, top done %b, branch busy %b", RUN_TIMEOUT, top_done,
                             branch_busy));
    end
    if (second && !refused_seen) begin
      report_error("a start in the middle of the test was not refused");
    end
    repeat (4) @(negedge clk_core);
    runs++;
    check_run();
  endtask

  // Every memory took the whole schedule on consecutive test clock edges,
  // together with the other memories of its level, in the time of the
  // first run, and both levels are idle again
  task automatic check_run();
    int level_first;

    for (int memory = 0; memory < MEMORIES; memory++) begin
      level_first = first_edge[(memory < BRANCH_MEMORIES) ? 0 : BRANCH_MEMORIES];
      if (operations[memory] != OPERATIONS) begin
        report_error($sformatf("%s took %0d operations, expected %0d", memory_names[memory], operations[memory],
                               OPERATIONS));
      end else if (last_edge[memory] - first_edge[memory] + 1 != OPERATIONS) begin
        report_error($sformatf("%s took its operations on %0d test clock edges", memory_names[memory],
                               last_edge[memory] - first_edge[memory] + 1));
      end else if (first_edge[memory] != level_first) begin
        report_error($sformatf("%s started at test clock edge %0d, its level at %0d", memory_names[memory],
                               first_edge[memory], level_first));
      end
    end

    if (top_length < OPERATIONS || top_length > OPERATIONS + OVERHEAD_LIMIT) begin
      report_error($sformatf("top done %0d cycles after the start, expected %0d to %0d", top_length, OPERATIONS,
                             OPERATIONS + OVERHEAD_LIMIT));
    end
    if (branch_length < OPERATIONS || branch_length > OPERATIONS + OVERHEAD_LIMIT) begin
      report_error($sformatf("branch busy for %0d cycles after the start, expected %0d to %0d", branch_length,
                             OPERATIONS, OPERATIONS + OVERHEAD_LIMIT));
    end

    if (top_cycles < 0) begin
      top_cycles       = top_length;
      branch_cycles    = branch_length;
      top_run_edges    = top_edges;
      branch_run_edges = branch_edges;
      first_operation  = first_edge[BRANCH_MEMORIES];
      last_operation   = last_edge[BRANCH_MEMORIES];
    end else if (top_length != top_cycles || branch_length != branch_cycles || top_edges != top_run_edges ||
                 branch_edges != branch_run_edges) begin
      report_error($sformatf("%0d and %0d cycles, %0d and %0d test clock edges, the first run %0d, %0d, %0d, %0d",
                             top_length, branch_length, top_edges, branch_edges, top_cycles, branch_cycles,
                             top_run_edges, branch_run_edges));
    end

    if (top_waits != 2 || branch_waits != 2) begin
      report_error($sformatf("%0d top and %0d branch waits of the window checked, expected two each", top_waits,
                             branch_waits));
    end

    if (top_zero_starts != 1 || branch_zero_starts != 1) begin
      report_error($sformatf("%0d top and %0d branch zeroing starts, expected one each", top_zero_starts,
                             branch_zero_starts));
    end

    if (top_running !== 1'b0 || top_done !== 1'b1 || top_busy !== 1'b0 || branch_busy !== 1'b0 ||
        top_bist_en !== 1'b0 || branch_bist_en !== 1'b0) begin
      report_error($sformatf("after the test running %b done %b busy %b %b select %b %b", top_running, top_done,
                             top_busy, branch_busy, top_bist_en, branch_bist_en));
    end
  endtask

  // Every port took functional accesses and saw the select rise and fall.
  // The radio side counted its blocks on through the test, and the core
  // side's block count has caught up with it once the copies ran.
  task automatic check_traffic(logic [7:0] radio_blocks);
    int counted;

    for (int port = 0; port < PORTS; port++) begin
      if (port_accesses[port] == 0 || port_changes[port] != 2) begin
        report_error($sformatf("%s: %0d functional accesses and %0d select changes, expected some and 2",
                               port_names[port], port_accesses[port], port_changes[port]));
      end
    end

    // blocks of 128 samples, one a radio cycle, in the time of the operations
    repeat (2 * TRAFFIC_CYCLES) @(negedge clk_core);
    counted = 8'(u_osb.radio_count - radio_blocks);
    if (counted < int'(OPERATIONS * CORE_HALF / RADIO_HALF) / 128) begin
      report_error($sformatf("radio side counted %0d blocks through the run, expected %0d or more", counted,
                             int'(OPERATIONS * CORE_HALF / RADIO_HALF) / 128));
    end
    if (osb_blk_count !== u_osb.radio_count) begin
      report_error($sformatf("block count %0d after the run, radio side %0d", osb_blk_count, u_osb.radio_count));
    end
  endtask

  // Fail bits of the compare units and the top's collected bits, the
  // branch's below the top's own
  task automatic check_fails(logic [BRANCH_MEMORIES-1:0] branch_expected, logic [TOP_MEMORIES-1:0] top_expected);
    if (branch_fail !== branch_expected || branch_port_fail !== branch_expected) begin
      report_error($sformatf("branch fail bits %b (compare units %b), expected %b", branch_fail, branch_port_fail,
                             branch_expected));
    end
    if (top_fail !== {top_expected, branch_expected} || top_port_fail !== top_expected) begin
      report_error($sformatf("top fail bits %b (compare units %b), expected %b", top_fail, top_port_fail,
                             {top_expected, branch_expected}));
    end
  endtask

  function automatic string fail_text();
    return $sformatf("branch %b top %b", branch_fail, top_fail);
  endfunction

  function automatic string verdict();
    return case_errors == 0 ? "pass" : "FAIL";
  endfunction

  // ===========================================================================
  // Case runs
  // ===========================================================================

  // A clean run also carries functional traffic on every memory port, from
  // TRAFFIC_CYCLES before the start to TRAFFIC_CYCLES after the end
  localparam int TRAFFIC_CYCLES = 300;

  task automatic run_clean(string name, bit second = 1'b0);
    logic [7:0] radio_blocks;

    current_case = name;
    case_errors  = 0;
    clear_all();
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk_core);
    radio_blocks = u_osb.radio_count;
    run(1'b0, second, 1'b1);
    repeat (TRAFFIC_CYCLES) @(negedge clk_core);
    traffic = 1'b0;
    check_traffic(radio_blocks);
    check_fails('0, '0);
    if (top_check_last !== 1'b0 || branch_check_last !== 1'b0) begin
      report_error($sformatf("compare check of the last start reads %b %b", top_check_last, branch_check_last));
    end
    $display("CASE %-20s %s, fail bits %s, top done after %0d cycles, branch idle after %0d%s, %0d buffer writes",
             name, verdict(), fail_text(), top_length, branch_length, second ? ", second start refused" : "",
             port_accesses[0]);
  endtask

  // Every fail bit must set
  task automatic run_compare_check();
    current_case = "compare_check";
    case_errors  = 0;
    clear_all();
    run(1'b1);
    check_fails('1, '1);
    if (top_check_last !== 1'b1 || branch_check_last !== 1'b1) begin
      report_error($sformatf("compare check of the last start reads %b %b", top_check_last, branch_check_last));
    end
    $display("CASE %-20s %s, fail bits %s, top done after %0d cycles, branch idle after %0d", current_case,
             verdict(), fail_text(), top_length, branch_length);
  endtask

  task automatic run_fault(case_t entry);
    logic [BRANCH_MEMORIES-1:0] branch_expected;
    logic [TOP_MEMORIES-1:0]    top_expected;
    logic                       found;

    current_case = entry.name;
    case_errors  = 0;
    clear_all();
    if (plant(path_of(entry.memory), entry.fault) < 0) begin
      report_error($sformatf("no fault model at %s", path_of(entry.memory)));
    end

    branch_expected = '0;
    top_expected    = '0;
    if (!entry.outside && entry.memory < BRANCH_MEMORIES) begin
      branch_expected[entry.memory] = 1'b1;
    end
    if (!entry.outside && entry.memory >= BRANCH_MEMORIES) begin
      top_expected[entry.memory - BRANCH_MEMORIES] = 1'b1;
    end

    run(1'b0);
    found = top_fail[entry.memory];

    // a fault outside the algorithm may set its own bit, but no other
    if (entry.outside) begin
      outside_cases++;
      outside_found += (found === 1'b1) ? 1 : 0;
      if (found === 1'b1 && entry.memory < BRANCH_MEMORIES) begin
        branch_expected[entry.memory] = 1'b1;
      end
      if (found === 1'b1 && entry.memory >= BRANCH_MEMORIES) begin
        top_expected[entry.memory - BRANCH_MEMORIES] = 1'b1;
      end
    end else begin
      fault_cases++;
      found_cases += (found === 1'b1) ? 1 : 0;
    end
    check_fails(branch_expected, top_expected);

    $display("CASE %-20s %s, %s in %s, fail bits %s%s", entry.name, verdict(), (found === 1'b1) ? "found" : "MISS",
             memory_names[entry.memory], fail_text(), entry.outside ? ", a fault outside March C-" : "");
  endtask

  // A core reset in the middle of a test ends it at once and clears the
  // results. The memories keep the words of the test.
  task automatic run_reset();
    current_case = "core_reset";
    case_errors  = 0;
    clear_all();
    void'(plant(path_of(BIN), '{kind: STUCK_AT, word: 3, bit_index: 3, value: 1'b1, rising: 1'b0,
                                aggressor_word: 0, aggressor_bit: 0, after_writes: 0}));
    clear_monitor();

    @(negedge clk_core);
    start = 1'b1;
    @(negedge clk_core);
    start = 1'b0;
    repeat (OPERATIONS / 3) @(negedge clk_core);
    if (branch_fail !== 3'b100) begin
      report_error($sformatf("branch fail bits %b before the reset, expected 100", branch_fail));
    end

    rst_n = 1'b0;
    #1;
    if (top_bist_en !== 1'b0 || branch_bist_en !== 1'b0 || top_busy !== 1'b0 || branch_busy !== 1'b0 ||
        top_running !== 1'b0 || top_done !== 1'b0 || top_fail !== '0 || branch_fail !== '0 ||
        top_port_fail !== '0 || branch_port_fail !== '0) begin
      report_error($sformatf("in reset select %b %b busy %b %b running %b done %b fail bits %s", top_bist_en,
                             branch_bist_en, top_busy, branch_busy, top_running, top_done, fail_text()));
    end
    clear_monitor();
    repeat (8) @(negedge clk_core);
    if (top_edges != 0 || branch_edges != 0) begin
      report_error($sformatf("%0d and %0d test clock edges in reset", top_edges, branch_edges));
    end

    rst_n = 1'b1;
    repeat (8) @(negedge clk_core);
    if (top_edges != 0 || branch_edges != 0 || top_running !== 1'b0 || branch_busy !== 1'b0) begin
      report_error("test went on after the reset");
    end
    $display("CASE %-20s %s, reset %0d cycles after the start, fail bits %s in and after it", current_case,
             verdict(), OPERATIONS / 3 + 1, fail_text());
  endtask

  // A start with the start condition false is refused and changes nothing
  task automatic run_not_allowed();
    logic [BRANCH_MEMORIES-1:0] branch_before;
    logic [TOP_FAILS-1:0]       top_before;
    logic                       done_before;
    bit                         refused_seen;

    current_case  = "start_not_allowed";
    case_errors   = 0;
    branch_before = branch_fail;
    top_before    = top_fail;
    done_before   = top_done;
    clear_monitor();

    @(negedge clk_core);
    allow = 1'b0;
    start = 1'b1;
    #0.1;
    refused_seen = top_refused;
    @(negedge clk_core);
    start = 1'b0;
    allow = 1'b1;
    repeat (40) @(negedge clk_core);

    if (!refused_seen) begin
      report_error("start not refused");
    end
    if (top_running !== 1'b0 || top_busy !== 1'b0 || branch_busy !== 1'b0 || top_bist_en !== 1'b0 ||
        top_edges != 0 || branch_edges != 0 || top_done !== done_before || top_fail !== top_before ||
        branch_fail !== branch_before) begin
      report_error($sformatf("running %b busy %b %b, %0d test clock edges, fail bits %s", top_running, top_busy,
                             branch_busy, top_edges + branch_edges, fail_text()));
    end
    $display("CASE %-20s %s, refused, fail bits %s kept", current_case, verdict(), fail_text());
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // With +kit the kit's memory models replace the fault models, and only
  // the clean runs, the compare check and the refused start remain.
  // +case=NAME runs that case alone, and the compare check brings the two
  // cases after it.
  initial begin
    string only;
    bit    kit_models;
    int    models;

    kit_models = $test$plusargs("kit");
    only       = "";
    void'($value$plusargs("case=%s", only));

    #1;
    rst_n  = 1'b0;
    models = paths.size();
    if (kit_models && models != 0) begin
      report_error($sformatf("+kit given, but %0d fault models are compiled in", models));
    end
    if (!kit_models && models != MEMORIES) begin
      report_error($sformatf("%0d fault models enrolled, expected %0d", models, MEMORIES));
    end

    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core);

    if ($isunknown({top_fail, branch_fail, top_done, top_running, top_busy, branch_busy}) || top_fail != '0 ||
        branch_fail != '0) begin
      report_error($sformatf("after reset: fail bits %s done %b running %b", fail_text(), top_done, top_running));
    end

    if (!kit_models) begin
      add_fault_cases();
    end

    if (only == "" || only == "clean") begin
      run_clean("clean");
    end

    foreach (cases[index]) begin
      if (only == "" || only == cases[index].name) begin
        run_fault(cases[index]);
      end
    end

    if (only == "" || only == "compare_check") begin
      run_compare_check();
      run_not_allowed();
      run_clean("clean_after_check", 1'b1);
    end

    if (!kit_models && (only == "" || only == "core_reset")) begin
      run_reset();
      run_clean("clean_after_reset");
    end

    current_case = "summary";
    case_errors  = 0;
    if (runs == 0) begin
      report_error($sformatf("no case named %s", only));
    end
    if (only == "" && !kit_models && fault_cases != cases.size() - outside_cases) begin
      report_error($sformatf("%0d fault cases run of %0d", fault_cases + outside_cases, cases.size()));
    end

    $display("mbist bench: %s models, %0d runs, %0d of %0d planted faults found on their own fail bit alone",
             kit_models ? "kit" : "fault", runs, found_cases, fault_cases);
    $display("mbist bench: %0d of %0d faults outside March C- found", outside_found, outside_cases);
    $display("mbist bench: %0d operations a memory on test clock edges %0d to %0d of %0d (top) and %0d (branch)",
             OPERATIONS, first_operation, last_operation, top_run_edges, branch_run_edges);
    $display("mbist bench: top done %0d cycles after the start, branch idle %0d cycles after it", top_cycles,
             branch_cycles);
    $display("mbist bench: %0d select changes, %0d with the core clock high, %0d of the branch's with the radio clock high",
             select_changes, core_high_changes, radio_high_changes);
    $display("mbist bench: %0d select changes at macro ports checked for functional accesses around them",
             guarded_changes);
    if (errors != 0) begin
      $fatal(1, "FAIL mbist: %0d errors, %0d of %0d planted faults found", errors, found_cases, fault_cases);
    end
    $display("PASS mbist: %0d runs, %0d of %0d planted faults found, %0d of %0d outside March C-, done after %0d cycles",
             runs, found_cases, fault_cases, outside_found, outside_cases, top_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd40 * (OPERATIONS + 2000) * 7.2338);
    $fatal(1, "FAIL mbist: time-out");
  end

endmodule
