#!/usr/bin/env python3
# Hand-made mutants of the RTL

import json
import os
import sys

ALARM_EVENTS = "assign alarm_events = {egress_error_block, ingress_parity_error, egress_align_loss, ingress_align_loss};"
ALARM_CLEARED = "assign alarms_cleared = (write_enable && select_q[SELECT_ALARMS]) ? write_data[3:0] : 4'd0;"
ALARM_UPDATE = "alarms_q <= alarm_events | (alarms_q & ~alarms_cleared);"

# Name, then group, file, text, replacement and description
# The text must stand exactly once in the file, so that a change of the RTL stops the mutant from being built
# rather than building another one.
MUTANTS = {
    # Survivor 10 of the mutant draw
    "survivor10": (
        "expand", "xcode_expand.sv",
        "      if (abort_q) begin\n        aligned_q <= 1'b0;",
        "      if (abort_q) begin\n        aligned_q <= 1'b1;",
        "u_expand.aligned_q set to 1, not 0, in the cycle of an abort"),

    # Survivors 100 and 109 of the mutant draw
    "survivor100": (
        "survivors", "xcode_deskew_read.sv",
        "if (q != p && !lead[9] && found_q[p] && found_q[q] && lead[8:0] > {1'b0, deskew_max} + 9'd1) begin",
        "if (1'b0 && lead[8:0] > {1'b0, deskew_max} + 9'd1) begin",
        "u_deskew_read: the spread check between two lanes that both hold their head markers never drops a marker"),
    "survivor109": (
        "survivors", "xcode_rx_lane.sv",
        "      remaining_q <= '0;\n"
        "      mismatch_q  <= '0;\n"
        "      bip_armed_q <= 1'b0;\n"
        "    end else begin\n"
        "      candidate_q <= candidate_d;\n"
        "      locked_q    <= locked_d;\n"
        "      lane_id_q   <= lane_id_d;\n"
        "      remaining_q <= remaining_d;",
        "      remaining_q <= 15'h100;\n"
        "      mismatch_q  <= '0;\n"
        "      bip_armed_q <= 1'b0;\n"
        "    end else begin\n"
        "      candidate_q <= candidate_d;\n"
        "      locked_q    <= locked_d;\n"
        "      lane_id_q   <= lane_id_d;\n"
        "      remaining_q <= remaining_d ^ 15'h100;",
        "remaining_q[8] of every receive lane read inverted, kept as its complement from reset on, where survivor 109 "
        "inverts it on physical lane 2 alone"),

    # ALARMS[2] and the deskew parity error count
    "never_set": (
        "alarm", "xcode_regs.sv", ALARM_EVENTS,
        "assign alarm_events = {egress_error_block, 1'b0, egress_align_loss, ingress_align_loss};",
        "ALARMS[2] never set"),
    "not_held": (
        "alarm", "xcode_regs.sv", ALARM_UPDATE,
        "alarms_q <= alarm_events | (alarms_q & ~alarms_cleared & 4'b1011);",
        "ALARMS[2] set for the event's cycle only, not held"),
    "cleared_by_zero": (
        "alarm", "xcode_regs.sv", ALARM_CLEARED,
        "assign alarms_cleared = (write_enable && select_q[SELECT_ALARMS]) ? write_data[3:0] ^ 4'b0100 : 4'd0;",
        "ALARMS[2] cleared by writing 0 to it, and kept by writing 1"),
    "cleared_by_bit3": (
        "alarm", "xcode_regs.sv", ALARM_CLEARED,
        "assign alarms_cleared = (write_enable && select_q[SELECT_ALARMS]) ? {write_data[3], write_data[3], write_data[1:0]} : 4'd0;",
        "ALARMS[2] cleared by writing 1 to bit 3, not to bit 2"),
    "cleared_by_any_bit": (
        "alarm", "xcode_regs.sv", ALARM_CLEARED,
        "assign alarms_cleared = (write_enable && select_q[SELECT_ALARMS]) ? {write_data[3], |write_data[3:0], write_data[1:0]} : 4'd0;",
        "ALARMS[2] cleared by writing 1 to any of bits 3:0"),
    "cleared_by_read": (
        "alarm", "xcode_regs.sv", ALARM_CLEARED,
        "assign alarms_cleared = select_q[SELECT_ALARMS] ? (write_enable ? write_data[3:0] : 4'b0100) : 4'd0;",
        "ALARMS[2] cleared by a read of ALARMS"),
    "set_by_write": (
        "alarm", "xcode_regs.sv", ALARM_UPDATE,
        "alarms_q <= alarm_events | (alarms_q & ~alarms_cleared) | (~alarms_q & alarms_cleared & 4'b0100);",
        "a write of 1 to ALARMS[2] while it is clear sets it"),
    "clear_wins": (
        "alarm", "xcode_regs.sv", ALARM_UPDATE,
        "alarms_q <= (alarm_events | (alarms_q & ~alarms_cleared)) & ~(alarms_cleared & 4'b0100);",
        "a clearing write in the event's cycle wins over the event for ALARMS[2]"),
    "wrong_event": (
        "alarm", "xcode_regs.sv", ALARM_EVENTS,
        "assign alarm_events = {egress_error_block, ingress_record, egress_align_loss, ingress_align_loss};",
        "ALARMS[2] set by the records that ingress sends, not by parity errors"),
    "late_set": (
        "alarm", "xcode_regs.sv", ALARM_EVENTS,
        "logic parity_event_late_q;\n\n"
        "  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin\n"
        "    if (!core_rst_sync_n) begin\n"
        "      parity_event_late_q <= 1'b0;\n"
        "    end else begin\n"
        "      parity_event_late_q <= ingress_parity_error;\n"
        "    end\n"
        "  end\n\n"
        "  assign alarm_events = {egress_error_block, parity_event_late_q, egress_align_loss, ingress_align_loss};",
        "ALARMS[2] set a cycle after its counter advances"),
    "read_bits_swapped": (
        "alarm", "xcode_regs.sv", "read_data |= {28'd0, alarms_q};",
        "read_data |= {28'd0, alarms_q[3], alarms_q[1], alarms_q[2], alarms_q[0]};",
        "ALARMS[2] read at bit 1 and ALARMS[1] at bit 2"),
    "counter_stuck": (
        "alarm", "xcode_regs.sv", ".enable      (ingress_parity_error || in_reset),",
        ".enable      (in_reset),",
        "deskew parity error counter never advanced"),
    "counter_double": (
        "alarm", "xcode_regs.sv", "ingress_parity_errors_q <= ingress_parity_errors_q + 16'd1;",
        "ingress_parity_errors_q <= ingress_parity_errors_q + 16'd2;",
        "deskew parity error counter advanced by 2"),
    "counter_field": (
        "alarm", "xcode_regs.sv", "read_data |= {ingress_parity_errors_q, ingress_align_losses_q};",
        "read_data |= {ingress_align_losses_q, ingress_parity_errors_q};",
        "deskew parity errors read in INGRESS_EVENTS[15:0], alignment losses in [31:16]"),
    "lane3_unchecked": (
        "alarm", "xcode_lane_crossbar.sv", "ingress_parity_error <= parity_checked_q & (|lane_mismatch_q);",
        "ingress_parity_error <= parity_checked_q & (|lane_mismatch_q[2:0]);",
        "crossbar: a parity mismatch of physical lane 3 raises no event"),
    "header_parity_unchecked": (
        "alarm", "xcode_lane_crossbar.sv",
        "lane_mismatch_q[p] <= parity_check[9*p +: 9] != transport_parity_q[9*p +: 9];",
        "lane_mismatch_q[p] <= parity_check[9*p +: 8] != transport_parity_q[9*p +: 8];",
        "crossbar: parity bit 8 (sync header and marker flag) not compared"),
    "counted_in_hold": (
        "alarm", "xcode_lane_crossbar.sv",
        "parity_checked_q     <= ~ingress_hold & ~ingress_abort & transport_beat_q;",
        "parity_checked_q     <= ~ingress_abort & transport_beat_q;",
        "crossbar: a beat held in the transport stage is checked, and counted, in every cycle of the hold"),
}


# Units of a release that the mends of its faults changed, as that release had them, and what they are
RELEASES = {
    "release_1_6": ("tests/faults/release_1_6", "the units of release 1.6 that its fault mends changed"),
    "release_1_7": ("tests/faults/release_1_7", "the units of release 1.7 that the flag parity mend changed"),
}


# Write the changed file and a design JSON that names it into a folder of their own
def make(name, design_path, folder):
    design = json.load(open(design_path))
    os.makedirs(folder, exist_ok=True)
    if name == "netlist":
        # Put the flat netlist of FAULTS_NETLIST in place of the RTL, on the kit's models of FAULTS_MODELS
        netlist = os.environ.get("FAULTS_NETLIST", "")
        models = os.environ.get("FAULTS_MODELS", "").split()
        if not netlist or not os.path.isfile(netlist):
            sys.exit(f"mutants: no netlist at FAULTS_NETLIST '{netlist}'")
        if not models:
            sys.exit("mutants: FAULTS_MODELS names no simulation models")
        missing = [model for model in models if not os.path.isfile(model)]
        if missing:
            sys.exit(f"mutants: no model {' '.join(missing)}")
        design["files"] = [netlist]
        design["models"] = models
    elif name in RELEASES:
        # Put each unit of the release in place of the file of the same name
        release = RELEASES[name][0]
        units = sorted(entry for entry in os.listdir(release) if entry.endswith(".sv"))
        if not units:
            sys.exit(f"mutants: no units in {release}")
        for unit in units:
            paths = [path for path in design["files"] if os.path.basename(path) == unit]
            if len(paths) != 1:
                sys.exit(f"mutants: {design_path} lists {len(paths)} files named {unit}")
            design["files"] = [os.path.join(release, unit) if path == paths[0] else path for path in design["files"]]
    elif name != "none":
        if name not in MUTANTS:
            sys.exit(f"mutants: no mutant {name}")
        _, file_name, text, replacement, _ = MUTANTS[name]
        paths = [path for path in design["files"] if os.path.basename(path) == file_name]
        if len(paths) != 1:
            sys.exit(f"mutants: {design_path} lists {len(paths)} files named {file_name}")
        source = open(paths[0]).read()
        if source.count(text) != 1:
            sys.exit(f"mutants: the text of {name} stands {source.count(text)} times in {paths[0]}, not once")
        copy = os.path.join(folder, file_name)
        with open(copy, "w") as out:
            out.write(source.replace(text, replacement))
        design["files"] = [copy if path == paths[0] else path for path in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "list":
        for name, (group, *_rest) in MUTANTS.items():
            if group == sys.argv[2]:
                print(name)
    elif len(sys.argv) == 3 and sys.argv[1] == "describe" and sys.argv[2] in RELEASES:
        release, description = RELEASES[sys.argv[2]]
        print(description + ", from " + release)
    elif len(sys.argv) == 3 and sys.argv[1] == "describe" and sys.argv[2] == "netlist":
        print("the netlist " + os.environ.get("FAULTS_NETLIST", "(FAULTS_NETLIST unset)") + " on the kit's models")
    elif len(sys.argv) == 3 and sys.argv[1] == "describe":
        if sys.argv[2] not in MUTANTS:
            sys.exit(f"mutants: no mutant {sys.argv[2]}")
        print(MUTANTS[sys.argv[2]][4])
    elif len(sys.argv) == 5 and sys.argv[1] == "make":
        make(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: mutants.py list GROUP | describe NAME | make NAME DESIGN_JSON FOLDER")


if __name__ == "__main__":
    main()
