#!/usr/bin/env python3
"""Four-state reset check of a routed netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, prepare_models, read_netlist  # noqa: E402

PREFIX = "xcheck"

PIPE_PORTS = ("clk_core", "rst_n", "scan_en", "scan_in", "in_valid", "in_cfg", "in_data", "out_valid", "out_cfg",
              "out_tag", "out_status", "out_count", "out_stack")
TOP_PORTS = ("clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "scan_in", "desc_valid", "desc_data",
             "stack_valid", "stack_tag", "stack_status", "stack_count", "stack_labels", "reg_req", "reg_write",
             "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def fail(message):
    raise Failure(message)


def declarations(module):
    lines = []
    for name in module.port_order:
        direction, width = module.ports[name]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"    {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    return "\n".join(lines)


def instance(module):
    connections = ",\n".join(f"        .{name}({name})" for name in module.port_order)
    return f"    {module.name} dut (\n{connections}\n    );"


# Partition harness
# The partition registers its inputs, so its reset and inputs are driven at the falling edge. Idle slots carry
# unknown data, as the spine's lane registers do before their first descriptor.
PIPE_BENCH = """`timescale 1ns/1ps
module xcheck_tb;

{declarations}

    integer reset_cycles;
    integer inject_x;
    integer cycle;
    integer errors;
    integer sent;
    integer received;
    integer reads;
    integer completions;
    integer checking;
    reg [23:0] tags [0:255];

{instance}

    initial clk_core = 1'b0;
    always #({period} / 2.0) clk_core = ~clk_core;

    task report(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("{prefix}: error at %0.1f ns: %0s", $realtime, what);
        end
    endtask

    // Check the outputs before each falling edge
    always @(negedge clk_core) begin
        if (checking) begin
            if ($isunknown({{out_valid, out_cfg}}))
                report("out_valid or out_cfg is unknown");
            else begin
                if (out_valid && out_cfg)
                    report("out_valid and out_cfg together");
                if (out_valid) begin
                    if (out_status !== 2'd1)
                        report("a result without status no policy");
                    if (out_count !== 4'd0 || out_stack !== 240'd0)
                        report("a result with labels");
                    if (received >= sent || out_tag !== tags[received])
                        report("a result with an unexpected tag");
                    received = received + 1;
                end
                if (out_cfg) begin
                    if (out_stack[31:0] !== 32'd0)
                        report("read data of CONTROL is not 0");
                    completions = completions + 1;
                end
            end
        end
    end

    task idle(input integer count);
        begin
            repeat (count) begin
                in_valid = 1'b0;
                in_cfg = 1'b0;
                in_data = {{96{{1'bx}}}};
                @(negedge clk_core);
            end
        end
    endtask

    initial begin
        errors = 0;
        sent = 0;
        received = 0;
        reads = 0;
        completions = 0;
        checking = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = {reset_cycles};
        if (!$value$plusargs("inject_x=%d", inject_x))
            inject_x = 0;
        $display("{prefix}: reset for %0d cycles, inject_x %0d", reset_cycles, inject_x);

        // Start from all unknown
        rst_n = 1'bx;
        scan_en = 1'bx;
        scan_in = {{8{{1'bx}}}};
        in_valid = 1'bx;
        in_cfg = 1'bx;
        in_data = {{96{{1'bx}}}};
        repeat (3) @(negedge clk_core);

        // Hold the reset with the clock running
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1) begin
            if (cycle == 2)
                checking = 1;
            if (cycle == 4) begin
                in_valid = 1'b0;
                in_cfg = 1'b0;
            end
            @(negedge clk_core);
        end
        in_valid = 1'b0;
        in_cfg = 1'b0;
        rst_n = 1'b1;
        checking = 1;

        // Idle slots
        idle(20);
        if (inject_x) begin
            in_valid = 1'bx;
            $display("{prefix}: in_valid unknown for one cycle");
            @(negedge clk_core);
        end
        idle(10);

        // Descriptors with the pipe disabled
        for (cycle = 0; cycle < 12; cycle = cycle + 1) begin
            tags[sent] = 24'h5a0000 + cycle * 24'h010203;
            in_valid = 1'b1;
            in_cfg = 1'b0;
            in_data = {{$random, $random, $random}};
            in_data[23:0] = tags[sent];
            sent = sent + 1;
            @(negedge clk_core);
            if (cycle % 3 == 2) begin
                in_valid = 1'b0;
                in_data = {{96{{1'bx}}}};
                @(negedge clk_core);
            end
        end

        // Read CONTROL in an idle slot
        in_valid = 1'b0;
        in_cfg = 1'b1;
        in_data = {{2'd2, 42'd0, 20'h00000, 32'd0}};
        reads = reads + 1;
        @(negedge clk_core);
        idle(40);

        // Report
        if (received != sent)
            report("result count differs from the descriptors sent");
        if (completions != reads)
            report("completion count differs from the reads");
        $display("{prefix}: %0d descriptors, %0d results, %0d reads, %0d completions", sent, received, reads,
                 completions);
        if (errors == 0)
            $display("{prefix}: verdict PASS");
        else
            $display("{prefix}: verdict FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #({period} * 2000);
        $display("{prefix}: timeout at %0.1f ns", $realtime);
        $finish;
    end

endmodule
"""


# Top harness
# The register port is driven from clk_reg's falling edge, descriptors from clk_core's.
TOP_BENCH = """`timescale 1ns/1ps
module xcheck_tb;

{declarations}

    integer reset_ns;
    integer inject_x;
    integer cycle;
    integer pipe;
    integer errors;
    integer sent;
    integer received;
    integer acks;
    integer checking;
    reg [31:0] read_value;

{instance}

    initial clk_core = 1'b0;
    always #({period} / 2.0) clk_core = ~clk_core;
    initial begin
        clk_reg = 1'b0;
        #({period} * 0.3);
        forever #({reg_period} / 2.0) clk_reg = ~clk_reg;
    end

    task report(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("{prefix}: error at %0.1f ns: %0s", $realtime, what);
        end
    endtask

    // Check the outputs before each falling edge of the core clock
    always @(negedge clk_core) begin
        if (checking) begin
            if ($isunknown(stack_valid))
                report("stack_valid is unknown");
            if ($isunknown(reg_ack))
                report("reg_ack is unknown");
            if (!$isunknown(stack_valid)) begin
                for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
                    if (stack_valid[pipe]) begin
                        received = received + 1;
                        if (stack_status[2*pipe +: 2] !== 2'd1)
                            report("a result without status no policy");
                        if (stack_count[4*pipe +: 4] !== 4'd0)
                            report("a result with labels");
                    end
                end
            end
        end
    end

    // Make one register read through the four-phase handshake
    task read_register(input [23:0] address);
        begin
            @(negedge clk_reg);
            reg_write = 1'b0;
            reg_addr = address;
            reg_wdata = 32'd0;
            reg_req = 1'b1;
            cycle = 0;
            while (reg_ack !== 1'b1 && cycle < 100) begin
                @(negedge clk_reg);
                cycle = cycle + 1;
            end
            if (reg_ack !== 1'b1)
                report("no acknowledge");
            read_value = reg_rdata;
            reg_req = 1'b0;
            cycle = 0;
            while (reg_ack !== 1'b0 && cycle < 100) begin
                @(negedge clk_reg);
                cycle = cycle + 1;
            end
            acks = acks + 1;
            $display("{prefix}: read %06h gave %08h", address, read_value);
        end
    endtask

    initial begin
        errors = 0;
        sent = 0;
        received = 0;
        acks = 0;
        checking = 0;
        if (!$value$plusargs("reset_ns=%d", reset_ns))
            reset_ns = {reset_ns};
        if (!$value$plusargs("inject_x=%d", inject_x))
            inject_x = 0;
        $display("{prefix}: resets for %0d ns, inject_x %0d", reset_ns, inject_x);

        // Start from all unknown
        rst_core_n = 1'bx;
        rst_reg_n = 1'bx;
        scan_en = 1'bx;
        scan_in = {{{scan_width}{{1'bx}}}};
        desc_valid = 8'bx;
        desc_data = {{768{{1'bx}}}};
        reg_req = 1'bx;
        reg_write = 1'bx;
        reg_addr = 24'bx;
        reg_wdata = 32'bx;
        #({reg_period} * 2);

        // Hold both resets with both clocks running
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        scan_en = 1'b0;
        scan_in = {{{scan_width}{{1'b0}}}};
        desc_valid = 8'd0;
        reg_req = 1'b0;
        #(reset_ns / 2.0);
        checking = 1;
        #(reset_ns / 2.0);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        checking = 1;

        // Idle cycles
        repeat (40) @(negedge clk_core);
        if (inject_x) begin
            desc_valid = 8'bx;
            $display("{prefix}: desc_valid unknown for one cycle");
            @(negedge clk_core);
            desc_valid = 8'd0;
        end
        repeat (10) @(negedge clk_core);

        // Descriptors on every pipe with the pipes disabled
        for (cycle = 0; cycle < 12; cycle = cycle + 1) begin
            desc_valid = (cycle % 4 == 3) ? 8'h00 : 8'hff;
            desc_data = {{24{{$random}}}};
            if (cycle % 4 != 3)
                sent = sent + 8;
            @(negedge clk_core);
        end
        desc_valid = 8'd0;
        desc_data = {{768{{1'bx}}}};
        repeat (30) @(negedge clk_core);

        // Register reads: the spine's ID and pipe 0's CONTROL
        read_register(24'h000000);
        read_register(24'h100000);
        if (read_value !== 32'd0)
            report("CONTROL of pipe 0 is not 0");
        repeat (30) @(negedge clk_core);

        // Report
        if (received != sent)
            report("result count differs from the descriptors sent");
        $display("{prefix}: %0d descriptors, %0d results, %0d register reads", sent, received, acks);
        if (errors == 0)
            $display("{prefix}: verdict PASS");
        else
            $display("{prefix}: verdict FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #({reg_period} * 400);
        $display("{prefix}: timeout at %0.1f ns", $realtime);
        $finish;
    end

endmodule
"""

VERDICT = re.compile(rf"^{PREFIX}: verdict (PASS|FAIL \d+ errors)$")
KNOWN = [re.compile(rf"^{PREFIX}: {text}$") for text in (
    r"reset for \d+ cycles, inject_x \d+", r"resets for \d+ ns, inject_x \d+", r"error at [\d.]+ ns: .+",
    r"in_valid unknown for one cycle", r"desc_valid unknown for one cycle", r"\d+ descriptors, \d+ results, .+",
    r"read [0-9a-fx]{6} gave [0-9a-fxz]{8}", r"timeout at [\d.]+ ns")]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a routed netlist is unknown "
                                                 "after reset, from an all-unknown start.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the design's own first")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="build folder for the testbench and log")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the run, such as +inject_x=1")
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk_core period")
    parser.add_argument("--reg-period-ns", type=float, default=10.0, help="clk_reg period")
    parser.add_argument("--reset-ns", type=float, default=40.0, help="minimum reset length")
    parser.add_argument("--clock-to-output-ns", type=float, default=0.05)
    parser.add_argument("--timeout-s", type=int, default=3600)
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlists
    for path in options.netlist:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    say(f"reading {', '.join(options.netlist)}")
    modules = read_netlist(options.netlist[0])
    if len(modules) != 1:
        fail(f"{options.netlist[0]} holds {len(modules)} modules, expected the design alone")
    design = next(iter(modules.values()))

    # Parse the block netlists too, so that an unparsed line fails here
    for path in options.netlist[1:]:
        read_netlist(path)

    # Pick the harness from the design's ports
    if "out_valid" in design.ports:
        required, template = PIPE_PORTS, PIPE_BENCH
    elif "stack_valid" in design.ports:
        required, template = TOP_PORTS, TOP_BENCH
    else:
        fail(f"{design.name} has neither out_valid nor stack_valid")
    missing = [port for port in required if port not in design.ports]
    if missing:
        fail(f"{design.name} lacks the ports {', '.join(missing)}")
    scan_width = design.ports["scan_in"][1]
    scan_width = 1 if scan_width is None else abs(scan_width[0] - scan_width[1]) + 1
    reset_cycles = int(round(options.reset_ns / options.period_ns))
    bench = os.path.join(options.work, "xcheck_tb.v")
    with open(bench, "w") as out:
        out.write(template.format(declarations=declarations(design), instance=instance(design),
                                  period=options.period_ns, reg_period=options.reg_period_ns, prefix=PREFIX,
                                  reset_cycles=reset_cycles, reset_ns=int(options.reset_ns),
                                  scan_width=scan_width))
    models = prepare_models(options.cell_models, options.work, options.clock_to_output_ns)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(models + [os.path.abspath(path) for path in options.macro_model]
                            + [os.path.abspath(path) for path in reversed(options.netlist)]
                            + [os.path.abspath(bench)]) + "\n")
    say(f"testbench {bench} for {design.name}, reset {options.reset_ns:g} ns at {options.period_ns:g} ns")

    # Run the simulator
    command = [part.replace("{top}", "xcheck_tb").replace("{files}", file_list)
               for part in shlex.split(options.simulator)] + options.plusarg
    log_path = os.path.join(options.work, "simulation.log")
    say(f"running the simulator{' with ' + ' '.join(options.plusarg) if options.plusarg else ''}, log {log_path}")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=options.timeout_s)
        log, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = None
    with open(log_path, "w") as out:
        out.write(log)
    if status is None:
        fail(f"the simulator did not finish within {options.timeout_s} s")
    if status != 0:
        print("\n".join(log.splitlines()[-15:]))
        fail(f"the simulator exited with {status}")

    # Read the verdict
    verdict = None
    for number, line in enumerate(log.splitlines(), 1):
        if not line.startswith(f"{PREFIX}:"):
            continue
        match = VERDICT.match(line)
        if match:
            if verdict is not None:
                fail(f"simulation log line {number}: a second verdict")
            verdict = match.group(1)
            continue
        if not any(pattern.match(line) for pattern in KNOWN):
            fail(f"simulation log line {number}: unparsed line: {line[:120]}")
        print(line)
    elapsed = time.time() - started
    if any(line.startswith(f"{PREFIX}: timeout") for line in log.splitlines()):
        fail(f"the testbench timed out ({elapsed:.1f} s)")
    if verdict is None:
        fail(f"the simulation gave no verdict ({elapsed:.1f} s)")
    if verdict != "PASS":
        say(f"FAIL {design.name}: {verdict[5:]} ({elapsed:.1f} s)")
        return 1
    say(f"PASS {design.name}: control outputs known after reset ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
