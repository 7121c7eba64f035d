#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KINDS = {"lr": "lr_dout", "drift": "drift_dout", "geom": "geom_dout", "arc": "arc_dout"}


class CheckError(Exception):
    pass


# DOCUMENT
def section(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(r"-{3,}", lines[index + 1]):
            body = []
            for later in range(index + 2, len(lines)):
                if later + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[later + 1]) and lines[later]:
                    break
                body.append(lines[later])
            return body
    raise CheckError(f"no section '{title}' in the interface document")


def list_table(lines, title):
    start = None
    for index, line in enumerate(lines):
        if re.fullmatch(r"\.\. list-table::\s*" + re.escape(title) + r"\s*", line):
            start = index
            break
    if start is None:
        raise CheckError(f"no list-table '{title}'")

    rows = []
    cell_indent = None
    for line in lines[start + 1:]:
        if not line.strip() or line.strip().startswith(":"):
            continue
        row = re.fullmatch(r"(\s+)\* - (.*)", line)
        cell = re.fullmatch(r"(\s+)- (.*)", line)
        if row:
            rows.append([row.group(2).strip()])
            cell_indent = len(row.group(1)) + 2
        elif cell and rows and len(cell.group(1)) == cell_indent:
            rows[-1].append(cell.group(2).strip())
        elif rows and cell_indent is not None and len(line) - len(line.lstrip()) > cell_indent:
            rows[-1][-1] += " " + line.strip()
        else:
            break
    if len(rows) < 2:
        raise CheckError(f"list-table '{title}' has no rows")
    header = [name.lower() for name in rows[0]]
    table = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"list-table '{title}': row {row[0]!r} has {len(row)} cells, the header {len(header)}")
        table.append(dict(zip(header, row)))
    return table


def column(row, name, title):
    if name not in row:
        raise CheckError(f"list-table '{title}' has no column '{name}'")
    return row[name]


def read_map(document):
    body = section(document.read_text(), "Address map")
    rows = list_table(body, "Tables")
    ranges = []
    for row in rows:
        addresses = column(row, "addresses", "Tables")
        match = re.fullmatch(r"``0x([0-9A-Fa-f]{4})`` to ``0x([0-9A-Fa-f]{4})``", addresses)
        if not match:
            raise CheckError(f"cannot read the addresses {addresses!r}")
        first, last = int(match.group(1), 16), int(match.group(2), 16)
        if last < first:
            raise CheckError(f"range {addresses} ends before it starts")

        name = column(row, "table", "Tables")
        macro = column(row, "macro", "Tables")
        word = column(row, "word", "Tables")
        entry = {"first": first, "last": last, "name": name}
        if name == "control page":
            entry["macro"] = None
        else:
            found = re.fullmatch(r"``(u_(lr|drift|geom|arc)\d?)``", macro)
            if not found:
                raise CheckError(f"cannot read the macro {macro!r} of {name}")
            entry["macro"] = found.group(1)
            entry["kind"] = found.group(2)
            half = re.search(r"half (\d)", name)
            entry["half"] = int(half.group(1)) if half else 0
            fields = re.findall(r"``\[(\d+):(\d+)\]`` (SL(\d)|unused)", word)
            if not fields:
                raise CheckError(f"cannot read the word layout {word!r} of {name}")
            entry["fields"] = [(int(high), int(low), None if sl == "unused" else int(number))
                               for high, low, sl, number in fields]
        ranges.append(entry)

    control = list_table(section(document.read_text(), "Control page"), "")
    registers = {}
    for row in control:
        entry = column(row, "entry", "Control page")
        access = column(row, "access", "Control page")
        if not re.fullmatch(r"0x[0-9A-Fa-f]{2}", entry) or access not in ("RO", "RW"):
            raise CheckError(f"cannot read the control entry {entry!r} ({access!r})")
        registers[int(entry, 16)] = access
    return ranges, registers


# RTL FACTS
# Each SRAM wrapper of the top, as its macro index, read-data array and element
def macro_wiring(rtl):
    text = (rtl / "aquifer_tf.sv").read_text()
    package = (rtl / "tf_pkg.sv").read_text()
    index = {name: int(value) for name, value in re.findall(r"localparam int (M_\w+|MACROS) = (\d+);", package)}
    wiring = {}
    for name, body in re.findall(r"\)\s*(u_\w+)\s*\((.*?)\);", text, re.S):
        enable = re.search(r"\.men\s*\(mem_enable\[(M_\w+)\]\)", body)
        dout = re.search(r"\.dout_q\s*\((\w+)(?:\[(\d+)\])?\)", body)
        if enable and dout:
            array, element = dout.group(1), int(dout.group(2) or 0)
            first = "M_ARC" if array == "arc_dout" else "M_" + array.split("_")[0].upper() + "0"
            if index.get(first, -1) + element != index[enable.group(1)]:
                raise CheckError(f"{name} is enabled as {enable.group(1)} but read as {array}[{element}]")
            wiring[name] = (index[enable.group(1)], array, element)
    if len(wiring) != index.get("MACROS", -1):
        raise CheckError(f"found {len(wiring)} SRAM wrappers in aquifer_tf.sv, tf_pkg says {index.get('MACROS')}")
    return wiring


# Read word that the bench gives each macro and half, as the register port returns it
def pattern(kind, element, half):
    if kind == "lr":
        return 0xC100 + element
    if kind == "drift":
        return 0xD2000000 + (element << 8)
    if kind == "geom":
        return 0x6E000000 + (element << 8) + half
    return 0xA4C00000


# BENCH
BENCH = """
// Clock gate model for the unit simulation
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module address_map_tb;
  import tf_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DECODE
  logic             rst;
  logic             request;
  logic             write_enable;
  logic [15:0]      address;
  logic             acknowledge;
  logic             error;
  logic [31:0]      read_data;
  logic [13:0]      table_request;
  logic             table_high;
  logic [7:0]       table_entry;
  logic             table_write;
  logic [31:0]      table_data;
  logic             table_done;
  logic [3:0][31:0] table_row_data;
  logic [2:0][15:0] lr_dout;
  logic [4:0][31:0] drift_dout;
  logic [4:0][63:0] geom_dout;
  logic [31:0]      arc_dout;

  tf_reg_core u_core (
    .clk (clk), .rst (rst),
    .request (request), .write_enable (write_enable), .address (address), .write_data (32'd0),
    .acknowledge (acknowledge), .error (error), .read_data (read_data),
    .enable (), .dropped_clear (), .dropped (16'd0), .in_flight (1'b0), .bist_start (), .bist_invert (),
    .bist_busy (1'b0), .bist_done (1'b0), .bist_result (14'd0),
    .table_request (table_request), .table_high (table_high), .table_entry (table_entry),
    .table_write (table_write), .table_data (table_data), .table_done (table_done),
    .table_row_data (table_row_data)
  );

  tf_table_access u_access (
    .clk (clk), .rst (rst), .dp_rd (14'd0), .dp_addr ('0),
    .table_request (table_request), .table_high (table_high), .table_entry (table_entry),
    .table_write (table_write), .table_data (table_data), .table_done (table_done),
    .table_row_data (table_row_data),
    .lr_dout (lr_dout), .drift_dout (drift_dout), .geom_dout (geom_dout), .arc_dout (arc_dout),
    .mem_enable (), .write_enable (), .read_enable (), .address (), .write_data (), .write_high ()
  );

  always_comb begin
    for (int i = 0; i < 3; i++)
      lr_dout[i] = 16'hC100 + 16'(i);
    for (int i = 0; i < 5; i++) begin
      drift_dout[i] = 32'hD200_0000 + 32'(i << 8);
      geom_dout[i] = {32'h6E00_0001 + 32'(i << 8), 32'h6E00_0000 + 32'(i << 8)};
    end
    arc_dout = 32'hA4C0_0000;
  end

  task automatic access(input bit write, input int where);
    int cycles;
    @(negedge clk);
    address = where[15:0];
    write_enable = write;
    request = 1'b1;
    cycles = 0;
    while (!acknowledge && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    $display("%s %04h %0d %08h", write ? "W" : "R", where[15:0], acknowledge ? int'(error) : 2, read_data);
    request = 1'b0;
    while (acknowledge)
      @(negedge clk);
  endtask

  // FIELD SELECTION
  logic [54:0]       stage_valid;
  logic [2:0][15:0]  unit_lr;
  logic [4:0][31:0]  unit_drift;
  logic [4:0][63:0]  unit_geom;
  logic              ax_left;
  logic [1:0]        ax_weight;
  logic [15:0]       ax_drift;
  logic [31:0]       ax_geom;
  logic              st_left;
  logic [1:0]        st_weight;
  logic [15:0]       st_drift;
  logic [31:0]       st_geom;
  logic [31:0]       arc_word;

  tf_table_unit u_unit (
    .clk (clk), .rst (rst), .stage_valid (stage_valid),
    .axial_q ('0), .axial_mask_q ('1), .stereo_q ('0), .stereo_present ('1), .kappa ('0),
    .lr_dout (unit_lr), .drift_dout (unit_drift), .geom_dout (unit_geom), .arc_dout (32'd0),
    .dp_rd (), .dp_addr (),
    .ax_valid (), .ax_first (), .ax_last (), .ax_present (), .ax_weight (ax_weight), .ax_left (ax_left),
    .ax_drift (ax_drift), .ax_geom (ax_geom),
    .st_valid (), .st_first (), .st_last (), .st_present (), .st_weight (st_weight), .st_left (st_left),
    .st_drift (st_drift), .st_geom (st_geom), .arc_word ()
  );

  // Axial hit h is superlayer 2h and takes its fields in cycle 4+h, stereo hit j is superlayer
  // 2j+1 in cycle 32+j.
  task automatic fields(input int superlayer, input int stage);
    stage_valid = 55'(1) << stage;
    for (int m = 0; m < 3; m++)
      for (int k = 0; k < 4; k++) begin
        unit_lr = '0;
        unit_lr[m][4*k +: 4] = 4'b0111;
        #1;
        if ((superlayer % 2 == 0 ? {ax_left, ax_weight} : {st_left, st_weight}) == 3'b111)
          $display("LR %0d %0d %0d", superlayer, m, 4 * k);
      end
    for (int i = 0; i < 5; i++) begin
      unit_drift[i] = {16'hD000 + 16'(2 * i + 1), 16'hD000 + 16'(2 * i)};
      unit_geom[i] = {32'h6E00_0000 + 32'(2 * i + 1), 32'h6E00_0000 + 32'(2 * i)};
    end
    #1;
    if (superlayer % 2 == 0)
      $display("DRIFT %0d %04h\\nGEOM %0d %08h", superlayer, ax_drift, superlayer, ax_geom);
    else
      $display("DRIFT %0d %04h\\nGEOM %0d %08h", superlayer, st_drift, superlayer, st_geom);
  endtask

  // ARC OFFSETS
  logic        st_valid;
  logic        st_first;
  logic        st_last;
  logic        st_hit_valid;
  logic [11:0] st_hit_s;

  tf_stereo_unit u_stereo (
    .clk (clk), .rst (rst), .test_mode (1'b1), .stage_valid ('1),
    .st_valid (st_valid), .st_first (st_first), .st_last (st_last), .st_present (1'b1),
    .st_weight (2'd0), .st_left (1'b0), .st_drift (16'd0), .st_geom (32'd0), .arc_word (arc_word),
    .kappa ('0), .phi0 ('0),
    .st_hit_valid (st_hit_valid), .st_hit_s (st_hit_s), .st_hit_z (), .st_hit_weight (), .st_hit_present (),
    .st_xsums_valid (), .st_n (), .st_s0 (), .st_ss (), .st_sss (), .st_ysums_valid (), .st_sz (), .st_ssz ()
  );

  int hit = 0;
  int radius [4] = '{RADIUS_SL1, RADIUS_SL3, RADIUS_SL5, RADIUS_SL7};

  always @(posedge clk)
    if (!rst && st_hit_valid && hit < 4) begin
      $display("ARC %0d %0d", 2 * hit + 1, int'(st_hit_s) - radius[hit]);
      hit++;
    end

  initial begin
    rst = 1'b1;
    request = 1'b0;
    write_enable = 1'b0;
    address = '0;
    stage_valid = '0;
    unit_lr = '0;
    unit_drift = '0;
    unit_geom = '0;
    st_valid = 1'b0;
    st_first = 1'b0;
    st_last = 1'b0;
    arc_word = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int h = 0; h < 5; h++)
      fields(2 * h, 4 + h);
    for (int j = 0; j < 4; j++)
      fields(2 * j + 1, 32 + j);

    // The arc word holds in the cycle of the first stereo hit only.
    @(negedge clk);
    for (int j = 0; j < 4; j++) begin
      st_valid = 1'b1;
      st_first = j == 0;
      st_last = j == 3;
      arc_word = j == 0 ? 32'h4433_2211 : 32'hFFFF_FFFF;
      @(negedge clk);
    end
    st_valid = 1'b0;
    st_last = 1'b0;
    repeat (12) @(negedge clk);

    for (int where = 0; where < 65536; where++) begin
      access(1'b0, where);
      access(1'b1, where);
    end
    $display("END");
    $finish;
  end
endmodule
"""


def simulate(rtl, build):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator is not installed")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"]
               if Path(name).name not in ("aquifer_tf.sv", "tf_sram.sv", "tf_clock_mux.sv")]
    sources = [source.replace(str(ROOT / "rtl"), str(rtl)) for source in sources]
    build.mkdir(parents=True, exist_ok=True)
    bench = build / "address_map_tb.sv"
    bench.write_text(BENCH)
    command = [verilator, "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--top-module", "address_map_tb",
               "--Mdir", str(build / "obj"), "-o", "address_map", *sources, str(bench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"the unit bench did not compile, see {build / 'compile.log'}")
    run = subprocess.run([str(build / "obj" / "address_map")], capture_output=True, text=True, timeout=600)
    (build / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "END" not in run.stdout:
        raise CheckError(f"the unit bench did not finish, see {build / 'run.log'}")
    return run.stdout.splitlines()


# COMPARISON
def compare(ranges, registers, wiring, output):
    problems = []
    answers = {}
    selections = {"LR": {}, "DRIFT": {}, "GEOM": {}, "ARC": {}}
    for line in output:
        words = line.split()
        if words and words[0] in ("R", "W"):
            answers[(words[0], int(words[1], 16))] = (int(words[2]), int(words[3], 16))
        elif words and words[0] in selections:
            selections[words[0]].setdefault(int(words[1]), []).append(" ".join(words[2:]))
    if len(answers) != 2 * 65536:
        raise CheckError(f"the unit bench answered {len(answers)} of {2 * 65536} accesses")

    # Address ranges, macros and halves
    per_address = []
    owner = {}
    for entry in ranges:
        for address in range(entry["first"], entry["last"] + 1):
            if address in owner:
                problems.append(f"{address:04X} is in both {owner[address]['name']} and {entry['name']}")
            owner[address] = entry
    for address in range(65536):
        entry = owner.get(address)
        read_error, data = answers[("R", address)]
        write_error, _ = answers[("W", address)]
        if entry is None:
            if read_error != 1 or write_error != 1:
                per_address.append((address, f"unmapped in the document, the RTL gives error {read_error} "
                                             f"on a read and {write_error} on a write"))
        elif entry["macro"] is None:
            access = registers.get(address & 0xFF)
            if access is None:
                per_address.append((address, "in the control range but not in the Control page table"))
            elif read_error != 0 or write_error != (1 if access == "RO" else 0):
                per_address.append((address, f"({access}): RTL error {read_error} on a read, "
                                             f"{write_error} on a write"))
        else:
            element = wiring[entry["macro"]][2]
            expected = pattern(entry["kind"], element, entry["half"])
            if read_error != 0 or write_error != 0:
                per_address.append((address, f"({entry['name']}): RTL error {read_error} on a read, "
                                             f"{write_error} on a write"))
            elif data != expected:
                per_address.append((address, f"({entry['name']}): RTL reads {data:08X}, {entry['macro']} "
                                             f"half {entry['half']} gives {expected:08X}"))

    # Neighbouring addresses with the same difference are reported as one range.
    start = 0
    for index in range(1, len(per_address) + 1):
        if (index == len(per_address) or per_address[index][1] != per_address[start][1]
                or per_address[index][0] != per_address[index - 1][0] + 1):
            first, text = per_address[start]
            last = per_address[index - 1][0]
            where = f"{first:04X}" if first == last else f"{first:04X} to {last:04X}"
            problems.append(f"{where} {text}")
            start = index
    for entry in ranges:
        if entry["macro"] is not None and KINDS[entry["kind"]] != wiring[entry["macro"]][1]:
            problems.append(f"{entry['macro']} drives {wiring[entry['macro']][1]}, not {KINDS[entry['kind']]}")
        if entry["macro"] is None:
            for entry_number in registers:
                if not entry["first"] <= (entry["first"] & 0xFF00) + entry_number <= entry["last"]:
                    problems.append(f"control entry 0x{entry_number:02X} lies outside the control range")

    # Superlayer fields
    documented = {"LR": {}, "DRIFT": {}, "GEOM": {}, "ARC": {}}
    for entry in ranges:
        if entry["macro"] is None:
            continue
        _, _, element = wiring[entry["macro"]]
        label = {"lr": "LR", "drift": "DRIFT", "geom": "GEOM", "arc": "ARC"}[entry["kind"]]
        for high, low, superlayer in entry["fields"]:
            if superlayer is None:
                continue
            if label == "LR":
                value = f"{element} {low}"
            elif label == "DRIFT":
                value = f"{0xD000 + 2 * element + low // 16:04x}"
            elif label == "GEOM":
                value = f"{0x6E000000 + 2 * element + entry['half']:08x}"
            else:
                value = f"{(0x44332211 >> low) & 0xFF}"
            documented[label].setdefault(superlayer, []).append(value)
    for label in documented:
        layers = (1, 3, 5, 7) if label == "ARC" else range(9)
        for superlayer in layers:
            document_value = documented[label].get(superlayer, [])
            rtl_value = selections[label].get(superlayer, [])
            if len(document_value) != 1:
                problems.append(f"the document gives SL{superlayer} {len(document_value)} {label} fields")
            elif document_value != rtl_value:
                problems.append(f"{label} field of SL{superlayer}: document {document_value}, RTL {rtl_value}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Checks the interface document's address map against the RTL.")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "address_map")
    arguments = parser.parse_args()

    try:
        ranges, registers = read_map(arguments.doc)
        wiring = macro_wiring(arguments.rtl)
        for entry in ranges:
            if entry["macro"] is not None and entry["macro"] not in wiring:
                raise CheckError(f"no macro {entry['macro']} in aquifer_tf.sv")
        output = simulate(arguments.rtl.resolve(), arguments.build)
        problems = compare(ranges, registers, wiring, output)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL CHECK address_map: {error}")
        return 1

    for problem in problems[:40]:
        print(problem)
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more")
    tables = sum(1 for entry in ranges if entry["macro"] is not None)
    if problems:
        print(f"FAIL CHECK address_map: {len(problems)} difference{'s' * (len(problems) != 1)} between {arguments.doc} and the RTL")
        return 1
    print(f"PASS CHECK address_map: {tables} table ranges and the control page of {arguments.doc}, "
          f"65536 addresses read and written, every superlayer's fields")
    return 0


if __name__ == "__main__":
    sys.exit(main())
