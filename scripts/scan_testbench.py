def escaped(name):
    if name.startswith("\\"):
        return name + " "
    if all(character.isalnum() or character in "_$" for character in name):
        return name
    return "\\" + name + " "


def declaration(kind, name, width, value=None):
    size = f" [{width[0]}:{width[1]}]" if width else ""
    bits = abs(width[0] - width[1]) + 1 if width else 1
    initial = f" = {bits}'d{value}" if value is not None else ""
    return f"  {kind}{size} {name}{initial};"


def write_testbench(path, module, chains, args, holds, asserted, extra_bits):
    count = len(chains)
    cycles = max(chain.latency for chain in chains) + extra_bits
    inverts = "".join("1" if chain.inversions % 2 else "0" for chain in sorted(chains, key=lambda chain: -chain.index))
    lines = [
        f"// Scan shift through the {count} chains of {module.name}.",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam integer EXTRA = {extra_bits};",
        f"  localparam real PERIOD = {args.period_ns};",
        "",
        "  // PORTS",
    ]

    connections = []
    for name in module.port_order:
        direction, width = module.ports[name]
        if direction == "output":
            lines.append(declaration("wire", name, width))
        elif name == args.clock:
            lines.append(declaration("reg", name, width, 0))
        elif name in (args.scan_mode, args.scan_enable):
            lines.append(declaration("reg", name, width, 1))
        else:
            lines.append(declaration("reg", name, width, holds.get(name, 0)))
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // CHAINS",
        "  integer latency [0:CHAINS-1];",
        f"  reg [CHAINS-1:0] inverts = {count}'b{inverts};",
        "  reg [CHAINS-1:0] history [0:CYCLES-1];",
        "  reg [31:0] state [0:CHAINS-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer failures = 0;",
        "  integer cycle = 0;",
        "  integer chain;",
        "  reg expected;",
        "  reg shifting = 1'b0;",
        "",
        "  initial begin",
    ]
    for chain in chains:
        lines.append(f"    latency[{chain.index}] = {chain.latency};")
    lines += ["  end", ""]

    if asserted:
        lines.append("  // PINS HELD ASSERTED")
        for instance, pin in asserted:
            reference = f"dut.{escaped(instance)}.{pin}"
            lines += [
                f"  always @({reference}) begin",
                f"    if (shifting && {reference} !== 1'b1) begin",
                "      failures = failures + 1;",
                "      if (failures <= 10) begin",
                f"        $display(\"ERROR in cycle %0d: {instance}/{pin} changes to %b\", cycle, {reference});",
                "      end",
                "    end",
                "  end",
                "",
            ]

    checks = "".join(
        f"      if ({f'dut.{escaped(instance)}.{pin}'} !== 1'b1) begin\n"
        "        failures = failures + 1;\n"
        "        if (failures <= 10) begin\n"
        f"          $display(\"ERROR in cycle %0d: {instance}/{pin} is %b\", cycle, dut.{escaped(instance)}.{pin});\n"
        "        end\n"
        "      end\n"
        for instance, pin in asserted
    )
    lines += [
        "  // SHIFT",
        "  // Each bit is driven a quarter period after a rising edge and each",
        "  // output is read a quarter period before the next one.",
        "  initial begin",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      state[chain] = 32'h2545F491 ^ (chain * 32'h9E3779B9);",
        "      compared[chain] = 0;",
        "      wrong[chain] = 0;",
        "    end",
        "    #(PERIOD);",
        "    shifting = 1'b1;",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        f"      {args.clock} = 1'b1;",
        "      #(PERIOD / 4.0);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        history[cycle][chain] = state[chain][0];",
        "      end",
        f"      {args.scan_in} = history[cycle];",
        "      #(PERIOD / 4.0);",
        f"      {args.clock} = 1'b0;",
        "      #(PERIOD / 4.0);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= latency[chain]) begin",
        "          expected = history[cycle - latency[chain]][chain] ^ inverts[chain];",
        "          compared[chain] = compared[chain] + 1;",
        f"          if ({args.scan_out}[chain] !== expected) begin",
        "            wrong[chain] = wrong[chain] + 1;",
        "            if (wrong[chain] <= 3) begin",
        f"              $display(\"ERROR chain %0d, cycle %0d: scan_out %b, expected %b\", chain, cycle, {args.scan_out}[chain], expected);",
        "            end",
        "          end",
        "        end",
        "      end",
        checks.rstrip("\n"),
        "      #(PERIOD / 4.0);",
        "    end",
        "    shifting = 1'b0;",
        "",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      $display(\"chain %0d: %0d bits compared, %0d wrong\", chain, compared[chain], wrong[chain]);",
        "      if (wrong[chain] != 0 || compared[chain] < EXTRA) begin",
        "        failures = failures + 1;",
        "      end",
        "    end",
        "    if (failures == 0) begin",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $display(\"SCAN FAIL: %0d faults\", failures);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines))
