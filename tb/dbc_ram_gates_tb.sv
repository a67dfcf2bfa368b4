module dbc_ram_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHASE_CYCLES = 2500;
  localparam int KEY_SETS = 256;
  localparam int STATE_WORDS = 128;

  // phases
  typedef enum int {
    PHASE_QUIET,
    PHASE_SWEEP,
    PHASE_WORKLOAD,
    PHASE_DENSE,
    PHASE_IDLE_GAPS,
    PHASE_SHIFT,
    PHASE_SCAN_TOGGLE,
    PHASE_SCAN_UNKNOWN,
    PHASE_QUIET_AGAIN,
    PHASE_SWEEP_AGAIN,
    PHASE_AFTER_SWEEP,
    PHASE_DONE
  } phase_t;

  logic clk = 1'b0;

  always #0.3545 clk = ~clk;

  logic scan_en;
  logic key_enable;
  logic key_write;
  logic [7:0] key_address;
  logic [127:0] key_write_data;
  logic [127:0] key_read_release;
  logic [127:0] key_read_gated;
  logic state_read_enable;
  logic [6:0] state_read_address;
  logic [63:0] state_read_release;
  logic [63:0] state_read_gated;
  logic state_write_enable;
  logic [6:0] state_write_address;
  logic [63:0] state_write_data;

  // release 1.0 and gated wrappers on the same inputs
  dbc_key_ram_release u_key_release (
    .clk(clk),
    .enable(key_enable),
    .write(key_write),
    .address(key_address),
    .write_data(key_write_data),
    .read_data(key_read_release)
  );

  dbc_key_ram u_key_gated (
    .clk(clk),
    .scan_en(scan_en),
    .enable(key_enable),
    .write(key_write),
    .address(key_address),
    .write_data(key_write_data),
    .read_data(key_read_gated)
  );

  dbc_state_ram_release u_state_release (
    .clk(clk),
    .read_enable(state_read_enable),
    .read_address(state_read_address),
    .read_data(state_read_release),
    .write_enable(state_write_enable),
    .write_address(state_write_address),
    .write_data(state_write_data)
  );

  dbc_state_ram u_state_gated (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(state_read_enable),
    .read_address(state_read_address),
    .read_data(state_read_gated),
    .write_enable(state_write_enable),
    .write_address(state_write_address),
    .write_data(state_write_data)
  );

  // stimulus
  // Inputs change on the rising edge through nonblocking assignments, as the bank's registers
  // drive them, so every gate sees its enable settle while the clock is low.
  phase_t phase = PHASE_QUIET;
  int phase_cycle = 0;
  int idle_left = 0;
  int sweep_step = 0;

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [127:0] random_set();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic drive_random(int percent, int address_span);
    key_enable <= chance(percent);
    key_write <= chance(50);
    key_address <= 8'($urandom % address_span);
    key_write_data <= random_set();
    state_read_enable <= chance(percent);
    state_read_address <= 7'($urandom % address_span);
    state_write_enable <= chance(percent);
    state_write_address <= 7'($urandom % address_span);
    state_write_data <= random_word();
  endtask

  task automatic drive_idle();
    key_enable <= 1'b0;
    key_write <= chance(50);
    key_address <= 8'($urandom);
    key_write_data <= random_set();
    state_read_enable <= 1'b0;
    state_read_address <= 7'($urandom);
    state_write_enable <= 1'b0;
    state_write_address <= 7'($urandom);
    state_write_data <= random_word();
  endtask

  // The bank's init sweep writes zero to every set and word in parallel. The reads of the word
  // being written are added for collisions, because the bank makes no state read during init.
  task automatic drive_sweep(int step);
    key_enable <= 1'b1;
    key_write <= 1'b1;
    key_address <= 8'(step);
    key_write_data <= '0;
    state_read_enable <= chance(30);
    state_read_address <= 7'(step);
    state_write_enable <= step < STATE_WORDS;
    state_write_address <= 7'(step);
    state_write_data <= '0;
  endtask

  initial begin
    scan_en = 1'b0;
    key_enable = 1'b0;
    key_write = 1'b0;
    key_address = '0;
    key_write_data = '0;
    state_read_enable = 1'b0;
    state_read_address = '0;
    state_write_enable = 1'b0;
    state_write_address = '0;
    state_write_data = '0;
  end

  always @(posedge clk) begin
    phase_t next_phase;

    next_phase = phase;
    phase_cycle <= phase_cycle + 1;
    case (phase)
      PHASE_QUIET, PHASE_QUIET_AGAIN: begin
        scan_en <= 1'b0;
        drive_idle();
        if (phase_cycle == 9) begin
          next_phase = phase_t'(phase + 1);
        end
      end
      PHASE_SWEEP, PHASE_SWEEP_AGAIN: begin
        scan_en <= 1'b0;
        drive_sweep(sweep_step);
        sweep_step <= sweep_step + 1;
        if (sweep_step == KEY_SETS - 1) begin
          next_phase = phase_t'(phase + 1);
        end
      end
      PHASE_WORKLOAD, PHASE_AFTER_SWEEP: begin
        scan_en <= 1'b0;
        drive_random(33, KEY_SETS);
      end
      PHASE_DENSE: begin
        scan_en <= 1'b0;
        drive_random(75, 4);
      end
      PHASE_IDLE_GAPS: begin
        scan_en <= 1'b0;
        if (idle_left > 0) begin
          drive_idle();
          idle_left <= idle_left - 1;
        end else begin
          drive_random(100, 4);
          if (chance(30)) begin
            idle_left <= 1 + $urandom % 40;
          end
        end
      end
      PHASE_SHIFT: begin
        scan_en <= 1'b1;
        drive_random(50, 8);
      end
      PHASE_SCAN_TOGGLE: begin
        scan_en <= chance(25);
        drive_random(40, 4);
      end
      PHASE_SCAN_UNKNOWN: begin
        scan_en <= 1'bx;
        drive_random(40, 4);
      end
      default: begin
        drive_idle();
      end
    endcase
    if (next_phase == phase && phase_cycle == PHASE_CYCLES - 1 && phase != PHASE_DONE) begin
      next_phase = phase_t'(phase + 1);
    end
    if (next_phase != phase) begin
      phase <= next_phase;
      phase_cycle <= 0;
      sweep_step <= 0;
      idle_left <= 0;
    end
  end

  // cases that the comparison must meet
  int key_writes = 0;
  int key_reads = 0;
  int key_read_after_write = 0;
  int key_first_after_idle = 0;
  int state_collisions = 0;
  int state_read_after_write = 0;
  int state_first_after_idle = 0;
  int scan_idle_edges = 0;
  int scan_unknown_idle_edges = 0;
  int sweep_reads = 0;

  logic key_wrote_previous = 1'b0;
  logic [7:0] key_written_previous;
  logic state_wrote_previous = 1'b0;
  logic [6:0] state_written_previous;
  int key_idle_run = 0;
  int state_idle_run = 0;

  always @(posedge clk) begin
    if (key_enable === 1'b1) begin
      if (key_write === 1'b1) begin
        key_writes++;
      end else begin
        key_reads++;
        if (key_wrote_previous && key_written_previous == key_address) begin
          key_read_after_write++;
        end
      end
      if (key_idle_run >= 10) begin
        key_first_after_idle++;
      end
    end
    if (state_read_enable === 1'b1) begin
      if (state_write_enable === 1'b1 && state_write_address == state_read_address) begin
        state_collisions++;
      end
      if (state_wrote_previous && state_written_previous == state_read_address) begin
        state_read_after_write++;
      end
      if (state_idle_run >= 10) begin
        state_first_after_idle++;
      end
      if (phase == PHASE_SWEEP || phase == PHASE_SWEEP_AGAIN) begin
        sweep_reads++;
      end
    end
    if (scan_en === 1'b1 && key_enable === 1'b0 && state_read_enable === 1'b0 && state_write_enable === 1'b0) begin
      scan_idle_edges++;
    end
    if (scan_en === 1'bx && key_enable === 1'b0 && state_read_enable === 1'b0) begin
      scan_unknown_idle_edges++;
    end
    key_wrote_previous <= key_enable === 1'b1 && key_write === 1'b1;
    key_written_previous <= key_address;
    state_wrote_previous <= state_write_enable === 1'b1;
    state_written_previous <= state_write_address;
    key_idle_run <= key_enable === 1'b1 ? 0 : key_idle_run + 1;
    state_idle_run <= state_read_enable === 1'b1 ? 0 : state_idle_run + 1;
  end

  // failures, up to ten lines of each kind
  int cycle = 0;
  int errors = 0;
  int shown [string];

  function automatic void fail(string kind, string text);
    errors++;
    if (!shown.exists(kind)) begin
      shown[kind] = 0;
    end
    shown[kind]++;
    if (shown[kind] <= 10) begin
      $display("RAM GATES FAIL cycle %0d (%s): %s", cycle, phase.name(), text);
    end
  endfunction

  // read data in the middle of every cycle
  always @(negedge clk) begin
    cycle++;
    if (key_read_gated !== key_read_release) begin
      fail("key data", $sformatf("key read data %h, release 1.0 %h", key_read_gated, key_read_release));
    end
    if (state_read_gated !== state_read_release) begin
      fail("state data", $sformatf("state read data %h, release 1.0 %h", state_read_gated, state_read_release));
    end
  end

  // rising edges at the macro clock pins
  localparam int PINS = 3;

  typedef enum int {
    GATE_CLOSED,
    GATE_ENABLED,
    GATE_SCAN,
    GATE_UNKNOWN
  } gate_t;

  string pin_names [PINS] = '{"key RAM clk", "state RAM rclk", "state RAM wclk"};
  logic [PINS-1:0] pin_clock;
  logic [PINS-1:0] pin_enable;
  int edges [PINS] = '{default: 0};
  int unknown_edges [PINS] = '{default: 0};
  int edges_checked [PINS] = '{default: 0};
  int unknown_checked [PINS] = '{default: 0};
  gate_t gate_state [PINS] = '{default: GATE_CLOSED};
  int gate_cycles [PINS][4] = '{default: 0};

  function automatic string gate_text(gate_t state);
    case (state)
      GATE_ENABLED: return "enabled";
      GATE_SCAN: return "opened by scan_en";
      GATE_CLOSED: return "closed";
      default: return "closed and scan_en unknown";
    endcase
  endfunction

  assign pin_clock = {u_state_gated.write_clk, u_state_gated.read_clk, u_key_gated.macro_clk};
  assign pin_enable = {state_write_enable, state_read_enable, key_enable};

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin]) begin
      if (pin_clock[pin] === 1'b1) begin
        edges[pin]++;
      end else begin
        unknown_edges[pin]++;
      end
    end
  end

  // what each gate must do with the edge that ends the cycle, from the values before it
  always @(posedge clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (pin_enable[pin] === 1'b1) begin
        gate_state[pin] = GATE_ENABLED;
      end else if (scan_en === 1'b1) begin
        gate_state[pin] = GATE_SCAN;
      end else if (pin_enable[pin] === 1'b0 && scan_en === 1'b0) begin
        gate_state[pin] = GATE_CLOSED;
      end else begin
        gate_state[pin] = GATE_UNKNOWN;
      end
    end
  end

  // A closed gate with scan_en unknown may pass an unknown edge, which the macro ignores
  // because its enable is low. Any other cycle needs exactly one edge if open and none if closed.
  always @(negedge clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      int rising;
      int unknown;
      logic right;

      rising = edges[pin] - edges_checked[pin];
      unknown = unknown_edges[pin] - unknown_checked[pin];
      edges_checked[pin] = edges[pin];
      unknown_checked[pin] = unknown_edges[pin];
      case (gate_state[pin])
        GATE_ENABLED, GATE_SCAN: right = rising == 1 && unknown == 0;
        GATE_CLOSED: right = rising == 0 && unknown == 0;
        default: right = rising == 0 && unknown <= 1;
      endcase
      gate_cycles[pin][gate_state[pin]]++;
      if (!right) begin
        fail(pin_names[pin], $sformatf("%s got %0d edges and %0d unknown edges with the gate %s", pin_names[pin], rising, unknown,
                                       gate_text(gate_state[pin])));
      end
    end
  end

  task automatic expect_seen(string name, int count);
    $display("%6d  %s", count, name);
    if (count == 0) begin
      errors++;
      $display("RAM GATES FAIL: no cycle with %s", name);
    end
  endtask

  initial begin
    wait (phase == PHASE_DONE);
    repeat (4) @(negedge clk);
    #0.1;

    // contents at the end
    for (int set = 0; set < KEY_SETS; set++) begin
      if (u_key_gated.u_macro.memory[set] !== u_key_release.u_macro.memory[set]) begin
        errors++;
        $display("RAM GATES FAIL: key set %0d holds %h, release 1.0 %h", set, u_key_gated.u_macro.memory[set], u_key_release.u_macro.memory[set]);
      end
    end
    for (int word = 0; word < STATE_WORDS; word++) begin
      if (u_state_gated.u_macro.memory[word] !== u_state_release.u_macro.memory[word]) begin
        errors++;
        $display("RAM GATES FAIL: state word %0d holds %h, release 1.0 %h", word, u_state_gated.u_macro.memory[word], u_state_release.u_macro.memory[word]);
      end
    end

    expect_seen("key writes", key_writes);
    expect_seen("key reads", key_reads);
    expect_seen("key reads of the set just written", key_read_after_write);
    expect_seen("key accesses after 10 idle cycles", key_first_after_idle);
    expect_seen("state reads of the word being written", state_collisions);
    expect_seen("state reads of the word just written", state_read_after_write);
    expect_seen("state reads after 10 idle cycles", state_first_after_idle);
    expect_seen("state reads during the sweep", sweep_reads);
    expect_seen("idle edges with scan_en high", scan_idle_edges);
    expect_seen("idle edges with scan_en unknown", scan_unknown_idle_edges);

    $display("  edges  enabled  scan_en only  closed  scan_en unknown  unknown edges  pin");
    for (int pin = 0; pin < PINS; pin++) begin
      $display("%7d %8d %13d %7d %16d %14d  %s", edges[pin], gate_cycles[pin][GATE_ENABLED], gate_cycles[pin][GATE_SCAN],
               gate_cycles[pin][GATE_CLOSED], gate_cycles[pin][GATE_UNKNOWN], unknown_edges[pin], pin_names[pin]);
      for (int state = GATE_CLOSED; state <= GATE_UNKNOWN; state++) begin
        if (gate_cycles[pin][state] == 0) begin
          errors++;
          $display("RAM GATES FAIL: no cycle at the %s with the gate %s", pin_names[pin], gate_text(gate_t'(state)));
        end
      end
    end

    if (errors != 0) begin
      $error("RAM GATES FAIL: %0d differences in %0d cycles", errors, cycle);
    end else begin
      $display("RAM GATES PASS: read data and contents equal to release 1.0, and each macro clock pin clocked exactly in its open cycles, in %0d cycles", cycle);
    end
    $finish;
  end

endmodule

// wrappers of release 1.0 (commit 99210c6), renamed
module dbc_key_ram_release (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule

module dbc_state_ram_release (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(clk),
    .rclk(clk)
  );

endmodule
