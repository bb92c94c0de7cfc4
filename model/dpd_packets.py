TABLE_WRITE = 1
SWAP = 2
ARM = 3
REGISTER_WRITE = 4
READ = 5

PAD_WORDS = 4
LENGTHS = {TABLE_WRITE: 3, SWAP: 1, ARM: 0, REGISTER_WRITE: 2}

FB_DELAY = 0x010
ERROR_CLEAR = 0x011

STATUS = 0x000
ERROR = 0x001
DROP_COUNT = 0x002
LAG = 0x003
INFO = 0x004
CAPTURE_OUTPUT = 0x400
CAPTURE_FEEDBACK = 0x600
RESULT = 0x800


def header(opcode, length, target=0, broadcast=False, answered=False):
    return (opcode << 13) | (int(broadcast) << 12) | (target << 10) | (int(answered) << 9) | length


def table_write(table, index, real, imag, target=0, broadcast=False, junk=0):
    """junk fills the ignored bits: 12:7 of the index word and 15:14 of the value words."""
    index_word = (table << 13) | ((junk & 0x3F) << 7) | index
    real_word = (real & 0x3FFF) | (((junk >> 6) & 3) << 14)
    imag_word = (imag & 0x3FFF) | (((junk >> 8) & 3) << 14)
    return [header(TABLE_WRITE, 3, target, broadcast), index_word, real_word, imag_word]


def swap(active_set, target=0, broadcast=False):
    return [header(SWAP, 1, target, broadcast), active_set & 1]


def arm(target=0, broadcast=False):
    return [header(ARM, 0, target, broadcast)]


def register_write(address, data, target=0, broadcast=False):
    return [header(REGISTER_WRITE, 2, target, broadcast), address & 0xFFF, data & 0xFFFF]


def read(address, slots, target=0, broadcast=False, answered=False, address_high=0, fill=0):
    words = [header(READ, slots + PAD_WORDS + 1, target, broadcast, answered), (address_high << 12) | (address & 0xFFF)]
    return words + [0] * PAD_WORDS + [fill & 0xFFFF] * slots


def to_table_value(value):
    """14-bit two's complement field of a table word."""
    return int(value) & 0x3FFF
