"""Register groups of the upset testbench, their recovery bounds and how they are flipped."""

import re
from dataclasses import dataclass

RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")

# What each release reads in ID. 1.2 has the hardening of 1.1 in its source and
# differs from it only in the revision byte. 1.3 adds the upset flag, and 1.4
# the APB side's own view of the line reset (line_view).
BLOCK_ID = {"1.0": 0x46454301, "1.1": 0x46454301, "1.2": 0x46454312, "1.3": 0x46454313, "1.4": 0x46454314}

# Bounds in clk_line cycles, from the flip to the last wrong output: B_line for
# the stream and a loss of lock, B_control where the CONTROL refresh must also
# run, and none at all for a triplicated register, whose flipped copy is outvoted.
LINE = 5000
CONTROL = 6000
HARDENED = 0

# Wrong APB answers allowed after one flip: the transfer in flight
ANSWERS = 1

# Flip cycles of the random flips, and the cycle at which the registers are read,
# on the case tests/cases/upset (lock at 612, first output at 2351, last at 12708)
FLIP_FIRST = 2400
FLIP_LAST = 4400
JUDGE_CYCLE = 10000
# Output still wrong in the last JUDGE_MARGIN cycles before the judgement is persistent.
JUDGE_MARGIN = 500
# The register-block transfers of the handshake sweep start here, and the
# transfer that the idle scenarios leave on the bus IDLE_LEAD cycles earlier.
HANDSHAKE_CYCLE = 3300
IDLE_LEAD = 300

# Flips per group when it has more bits than that; a group with sample=0 flips every bit.
SAMPLE = 12


@dataclass
class Group:
    name: str
    patterns: list
    bound: int
    sample: int = SAMPLE
    counter: bool = False
    flag: bool = False
    hardened: bool = False
    sticky: bool = False
    answers: int = -1


def engine_groups(k):
    engine = rf"gen_engine\[{k}\]\.u_engine\."
    return [
        Group(f"engine{k}_inner_decoder", [engine + r"u_inner_decoder\..*"], LINE),
        Group(f"engine{k}_fifo_pointers", [engine + r"u_inner_fifo\.(read|write)_pointer"], LINE),
        Group(f"engine{k}_fifo_entries", [engine + r"u_inner_fifo\.gen_entry\[\d+\]\..*"], LINE),
        Group(f"engine{k}_row_tags", [engine + r"u_row_tags\..*"], LINE),
        Group(f"engine{k}_outer_decoder", [engine + r"u_outer_decoder\..*"], LINE),
        Group(f"engine{k}_port0_arbiter", [engine + r"u_port0_arbiter\..*"], LINE),
        Group(f"engine{k}_pipes", [engine + r"(u_mask_delay|u_outer_delay|u_bank[01])\..*",
                                   engine + r"(outer_read_stage|outgoing_stage)_(valid|bank)",
                                   engine + r"(port1_enable|port1_address|outer_codeword_enable)"], LINE),
        Group(f"engine{k}_stream", [engine + r"out_(word|position|row|valid)"], LINE),
    ]


LINE_REGISTERS = r"u_line_registers\."
APB_REGISTERS = r"u_registers\."
COPY = r"\.copy_[012]"
STAGES = r"\.stage(_[12])?"


def register_groups_1_0():
    line, apb = LINE_REGISTERS, APB_REGISTERS
    return [
        Group("control", [line + r"control"], CONTROL),
        Group("line_handshake", [line + r"acknowledge", line + r"u_request_sync\.stage",
                                 line + r"u_apb_reset_sync\.stage"], CONTROL, answers=ANSWERS),
        Group("counters", [line + r"gen_counter\[\d+\]\.value"], 0, counter=True),
        Group("counter_flags", [line + r"gen_counter\[\d+\]\.full_below"], 0, sample=20, counter=True, flag=True),
        Group("increment_sum", [line + r"increment_sum"], 0, counter=True),
        Group("hold_data", [line + r"hold_data"], 500, answers=ANSWERS),
        Group("apb_request", [apb + r"request(_address|_write|_data)?"], CONTROL, answers=ANSWERS),
        Group("control_copy", [apb + r"control_copy"], CONTROL),
        Group("apb_handshake", [apb + r"(user_in_flight|resend_pending|abandoned|line_wait|wait_cycles)"], CONTROL,
              answers=ANSWERS),
        Group("apb_synchronizers", [apb + r"u_acknowledge_sync\.stage", apb + r"u_line_reset_sync\.stage"], CONTROL,
              answers=ANSWERS),
        Group("apb_response", [apb + r"apb_(prdata|pready|pslverr)"], 100, answers=ANSWERS),
        Group("error_timeout", [apb + r"error_timeout"], 0, sticky=True),
        Group("apb_setup", [apb + r"setup_(previous|held)"], 100, answers=ANSWERS),
        Group("line_reset_sync", [r"u_line_reset\.stage"], 0),
        Group("apb_reset_sync", [r"u_apb_reset\.stage"], 0),
    ]


def register_groups_1_1():
    line, apb = LINE_REGISTERS, APB_REGISTERS
    return [
        Group("control", [line + r"u_control" + COPY], HARDENED, hardened=True),
        Group("line_handshake", [line + r"u_acknowledge" + COPY, line + r"u_request_sync" + STAGES,
                                 line + r"u_apb_reset_sync" + STAGES], HARDENED, hardened=True),
        Group("counters", [line + r"gen_counter\[\d+\]\.value"], 0, counter=True),
        Group("counter_flags", [line + r"gen_counter\[\d+\]\.full_below"], 0, sample=20, counter=True, flag=True),
        Group("increment_sum", [line + r"increment_sum"], 0, counter=True),
        Group("hold_data", [line + r"hold_data"], 500, answers=ANSWERS),
        Group("apb_request", [apb + r"u_request_(toggle|fields)" + COPY], HARDENED, hardened=True),
        Group("control_copy", [apb + r"u_control_copy" + COPY], HARDENED, hardened=True),
        Group("apb_handshake", [apb + r"u_transfer_state" + COPY], HARDENED, hardened=True),
        # A flipped refresh count only moves the refresh, which a line access may then wait for.
        Group("refresh", [apb + r"refresh_count"], 100, answers=ANSWERS),
        Group("apb_synchronizers", [apb + r"u_acknowledge_sync" + STAGES, apb + r"u_line_reset_sync" + STAGES],
              HARDENED, hardened=True),
        Group("apb_answer", [apb + r"u_answer" + COPY], HARDENED, hardened=True),
        Group("apb_read_data", [apb + r"apb_prdata"], 100, answers=ANSWERS),
        Group("error_timeout", [apb + r"error_timeout"], 0, sticky=True),
        Group("apb_setup", [apb + r"setup_(previous|held)"], 100, answers=ANSWERS),
        Group("line_reset_sync", [r"u_line_reset" + STAGES], HARDENED, hardened=True),
        Group("apb_reset_sync", [r"u_apb_reset" + STAGES], HARDENED, hardened=True),
    ]


def register_groups_1_3():
    """1.2's groups and the line side's upset flag, which is wrong until its own clear, like a counter"""
    return register_groups_1_1() + [
        Group("upset_flag", [LINE_REGISTERS + r"upset"], 0, sticky=True),
    ]


def register_groups_1_4():
    """1.3's groups and line_view, two flip-flops that are not triplicated. A flip holds the handshake busy for one
    or two cycles, which delays a launch or an answer by as much and changes no value, like a moved refresh."""
    return register_groups_1_3() + [
        Group("line_view", [APB_REGISTERS + r"line_view"], 100, answers=ANSWERS),
    ]


def groups(engines, release):
    """Every register of the design in exactly one group, in the order of the record."""
    if release not in RELEASES:
        raise ValueError(f"no register groups for release {release}")
    result = [
        Group("input_window", [r"u_input\.rx_(sampled|previous|older)", r"u_input\.u_marker_search\..*"], LINE),
        Group("lock_state", [r"u_input\.(align_state|align_offset|verify_hit|miss_count|delayed_state|delayed_offset"
                             r"|error_delay|state|offset|rx_slip|flush|marker_error)"], LINE),
        Group("frame_count", [r"u_input\.(position|row)"], LINE),
        Group("descrambler", [r"u_input\.u_descrambler\..*"], LINE),
        Group("input_stream", [r"u_input\.(aligned_word|stage4_word|out_word|out_position|out_row|out_valid)"], LINE),
    ]
    for k in range(engines):
        result += engine_groups(k)
    result.append(Group("delay_lines", [r"u_delay_lines\..*"], LINE))
    result.append(Group("output_stage", [r"u_output\..*"], LINE))
    if release == "1.0":
        result += register_groups_1_0()
    elif release == "1.3":
        result += register_groups_1_3()
    elif release == "1.4":
        result += register_groups_1_4()
    else:
        result += register_groups_1_1()
    return result


# SRAM words: flips per macro, and the bound for a word read out of the window
# or the delay lines before it is written again
SRAM_FLIPS = 4
SRAM_BOUND = LINE

# Handshake sweep: the registers flipped in every cycle between the launch of a
# line access and its answer, and at a few cycles of the idle bus after one
HANDSHAKE_TARGETS = {
    "1.0": [
        r"u_registers\.request(_address|_write|_data)?",
        r"u_registers\.(user_in_flight|line_wait|apb_pready)",
        r"u_line_registers\.acknowledge",
        r"u_line_registers\.u_request_sync\.stage",
        r"u_registers\.u_acknowledge_sync\.stage",
    ],
    "1.1": [
        r"u_registers\.u_(request_toggle|request_fields|transfer_state|answer)" + COPY,
        r"u_line_registers\.u_acknowledge" + COPY,
        r"u_line_registers\.u_request_sync" + STAGES,
        r"u_registers\.u_acknowledge_sync" + STAGES,
    ],
}
HANDSHAKE_TARGETS["1.2"] = HANDSHAKE_TARGETS["1.1"]
HANDSHAKE_TARGETS["1.3"] = HANDSHAKE_TARGETS["1.1"]
HANDSHAKE_TARGETS["1.4"] = HANDSHAKE_TARGETS["1.1"] + [r"u_registers\.line_view"]

# Sets of copies that releases 1.1 and 1.2 must have: the three copy
# variables, their width, and the cycles within which the copies agree again
# after one is flipped. A voted copy reloads the vote at the next edge. A synchronizer stage
# has no vote behind it, so a flipped stage shifts out, which takes as many
# cycles as the synchronizer has stages.
VOTED = ("copy_0", "copy_1", "copy_2")
SYNCHRONIZER = ("stage", "stage_1", "stage_2")
HARDENED_COPIES = {
    "1.0": {},
    "1.1": {
        "u_line_registers.u_control": (VOTED, 2, 1),
        "u_line_registers.u_acknowledge": (VOTED, 1, 1),
        "u_registers.u_control_copy": (VOTED, 2, 1),
        "u_registers.u_request_toggle": (VOTED, 1, 1),
        "u_registers.u_request_fields": (VOTED, 7, 1),
        "u_registers.u_transfer_state": (VOTED, 12, 1),
        "u_registers.u_answer": (VOTED, 2, 1),
        "u_line_reset": (SYNCHRONIZER, 2, 2),
        "u_apb_reset": (SYNCHRONIZER, 2, 2),
        "u_line_registers.u_apb_reset_sync": (SYNCHRONIZER, 2, 2),
        "u_registers.u_line_reset_sync": (SYNCHRONIZER, 2, 2),
        "u_line_registers.u_request_sync": (SYNCHRONIZER, 3, 3),
        "u_registers.u_acknowledge_sync": (SYNCHRONIZER, 3, 3),
    },
}
HARDENED_COPIES["1.2"] = HARDENED_COPIES["1.1"]
HARDENED_COPIES["1.3"] = HARDENED_COPIES["1.1"]
HARDENED_COPIES["1.4"] = HARDENED_COPIES["1.1"]

# Copies watched by the upset flag in 1.3, the line copies of CONTROL: a flip
# of any of them must set the flag within FLAG_EDGES edges of the line clock,
# and the flag's bit is then the only difference from the reference until its
# clear. The flag is named by its register in the RTL, as the map of a netlist
# names it too. The APB copy of CONTROL has no flag in 1.3, so its copies keep
# the pass rule of 1.2 and ERROR bit 1 reads 0.
FLAG_EDGES = 2
FLAGS = {
    "u_line_registers.upset": {"group": "upset_flag", "register": "STATUS", "bit": 2},
}
WATCHED = {
    "1.0": {}, "1.1": {}, "1.2": {},
    "1.3": {"u_line_registers.u_control": "u_line_registers.upset"},
    "1.4": {"u_line_registers.u_control": "u_line_registers.upset"},
}


def flags_of(release):
    """Names of the release's upset flags, one in 1.3 and none before"""
    return sorted(set(WATCHED[release].values()))


def flag_of_group(group_name, release):
    """The flag whose own flip-flop makes up this group, or None"""
    return next((name for name in flags_of(release) if FLAGS[name]["group"] == group_name), None)

# Flip-flops whose reset pin shows the reset of each domain, in both releases:
# a variable and one of its bits
RESET_PROBES = {
    "line": ("u_line_registers.u_request_sync.stage", 0),
    "apb": ("u_registers.u_acknowledge_sync.stage", 0),
}


def copy_variables(release):
    """Every copy variable of the release with its set name, copy number, width and settle cycles"""
    result = {}
    for name, (copies, width, settle) in HARDENED_COPIES[release].items():
        for number, copy in enumerate(copies):
            result[f"{name}.{copy}"] = (name, number, width, settle)
    return result


def group_of(groups_list, variable):
    """The group whose pattern matches the whole variable name, or None."""
    found = [group for group in groups_list
             if any(re.fullmatch(pattern, variable) for pattern in group.patterns)]
    if len(found) > 1:
        raise ValueError(f"{variable} is in groups {', '.join(g.name for g in found)}")
    return found[0] if found else None


def copy_set(variable, release):
    """Name of the triplicated register that a variable is a copy of, its copy number, and the cycles
    within which the copies must agree again, or None."""
    found = copy_variables(release).get(variable)
    return (found[0], found[1], found[3]) if found else None
