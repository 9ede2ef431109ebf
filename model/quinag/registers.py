"""Register addresses and user-table words, as in doc/interface.rst."""

ID = 0x000
PARAMETERS = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
USER_ENABLE0 = 0x100
USER_ENABLE1 = 0x104
USER_VALID0 = 0x108
USER_VALID1 = 0x10C
CORE_STATUS = 0x110
LATE_COUNT = 0x114
ABANDON_COUNT = 0x118
SLOT_CYCLES = 0x11C
SLOT_CYCLES_MAX = 0x120
EDCH_VALID0 = 0x124
EDCH_VALID1 = 0x128
CONTROL = 0x12C
PILOT = 0x200
USER_TABLE = 0x800

ID_VALUE = 0x51504943

EVENT_BITS = {"slot_done": 0, "late": 1, "abandoned": 2, "timing": 3, "step": 4, "spread": 5}

FIELD_TFCI = 0
FIELD_FBI = 1
FIELD_TPC = 2
FIELD_E_TFCI = 3
FIELD_EDCH = 3
FIELD_RSN = 4
FIELD_HAPPY = 5

RECORD_BITS = 21

CANCEL_OFF = 1 << 0


def parameters_value(lanes, revision=0, metal_revision=0):
    return lanes | (8 * lanes) << 4 | revision << 12 | (metal_revision & 7) << 13


def control_write(value, data, strobe=0xF):
    """CONTROL after a write: bit 0 follows data when byte strobe 0 is set, bits 31 to 1 stay 0."""
    if strobe & 1:
        return data & CANCEL_OFF
    return value & CANCEL_OFF


def user_table_address(user, word, half):
    return USER_TABLE + 32 * user + 8 * word + 4 * half


def config_word(user):
    return ((user.code_number & 0xFFFFFF)
            | (user.frame_offset & 0xFF) << 24
            | (user.slot_format & 0x3) << 32
            | (user.beta_c & 0xFF) << 34
            | (user.beta_ec & 0x1FF) << 42
            | int(user.edch_enable) << 51)


def decided_word(records):
    """records: three dicts with tfci, fbi and tpc, for dec_slot 0, 1 and 2, and in the final drop
    e_tfci, rsn and happy in the third."""
    word = 0
    for index, record in enumerate(records):
        value = (record.get("tfci", 0) & 3) | (record.get("fbi", 0) & 1) << 2 | (record.get("tpc", 0) & 3) << 3
        value |= (record.get("e_tfci", 0) & 0x7F) << 5 | (record.get("rsn", 0) & 3) << 12
        value |= (record.get("happy", 0) & 1) << 14
        word |= value << (RECORD_BITS * index)
    return word


def state_word(x_state, y_state, delay=0):
    return (x_state & 0x1FFFFFF) | (y_state & 0x1FFFFFF) << 25 | (delay & 0xFFF) << 50


def split_state_word(word):
    return word & 0x1FFFFFF, (word >> 25) & 0x1FFFFFF, (word >> 50) & 0xFFF


def pilot_value(pilot, slot_number):
    """PILOTs register from the model's pilot table, byte F for slot format F."""
    return sum((pilot[slot_number][slot_format] & 0xFF) << (8 * slot_format) for slot_format in range(4))


def halves(word):
    return word & 0xFFFFFFFF, word >> 32
