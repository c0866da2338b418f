"""Bit-exact transaction-level model of rxf_unit."""

# Register map
ID = 0x000
CONFIG = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
SEED = 0x014
STEP_COUNT = 0x018
LOG_COUNT = 0x01C
SWAP_LOG = 0x020
LABELS = 0x024
LOG_PEEK = 0x028
BETA_BASE = 0x030
ENERGY_BASE = 0x040
EXP_BASE = 0x100
TABLE_BASE = 0x800

ID_VALUE = 0x52584603
SEED_DEFAULT = 0x9E3779B9
LABELS_IDENTITY = 0xE4
CONFIG_BITS = 0x7F1F
MASK40 = (1 << 40) - 1

RESP_OKAY = 0
RESP_SLVERR = 2

STATUS_BUSY = 1 << 0
STATUS_READY = 1 << 1
STATUS_CORE_RESET = 1 << 2
STATUS_SEQ_ERROR = 1 << 3
STATUS_LOG_OVERFLOW = 1 << 4
STATUS_PARITY = 1 << 5

IRQ_STEP_DONE = 1 << 0
IRQ_ERROR = 1 << 1

# Sizes
REPLICAS = 4
PIPELINES = 2
J_SLOTS = 64
SEGMENTS = 256
EXP_ENTRIES = 64
LOG_DEPTH = 16

# Beat kinds
POS_J = 0
POS_I = 1
POS_STEP_END = 2
POS_RESERVED = 3

FRC_J = 0
FRC_I = 1
FRC_STEP_END = 2


def beta_address(k):
    return BETA_BASE + 4 * k


def energy_lo_address(replica):
    return ENERGY_BASE + 8 * replica


def energy_hi_address(replica):
    return ENERGY_BASE + 8 * replica + 4


def exp_address(index):
    return EXP_BASE + 4 * index


def table_lo_address(segment):
    return TABLE_BASE + 8 * segment


def table_hi_address(segment):
    return TABLE_BASE + 8 * segment + 4


# Beat layouts

class Atom:
    __slots__ = ("position", "type")

    def __init__(self, x, y, z, atom_type):
        self.position = (x & 0xFFFFFFFF, y & 0xFFFFFFFF, z & 0xFFFFFFFF)
        self.type = atom_type & 0xFF


def position_beat(kind, replica=0, atom_type=0, x=0, y=0, z=0):
    return ((x & 0xFFFFFFFF)
            | (y & 0xFFFFFFFF) << 32
            | (z & 0xFFFFFFFF) << 64
            | (atom_type & 0xFF) << 96
            | (replica & 3) << 104
            | (kind & 3) << 106)


def atom_beat(kind, replica, atom):
    return position_beat(kind, replica, atom.type, *atom.position)


def decode_position(beat):
    x = beat & 0xFFFFFFFF
    y = (beat >> 32) & 0xFFFFFFFF
    z = (beat >> 64) & 0xFFFFFFFF
    atom_type = (beat >> 96) & 0xFF
    replica = (beat >> 104) & 3
    kind = (beat >> 106) & 3
    return kind, replica, Atom(x, y, z, atom_type)


def force_beat(kind, replica, force):
    fx, fy, fz = (value & MASK40 for value in force)
    return fx | fy << 40 | fz << 80 | (replica & 3) << 120 | (kind & 3) << 122


def decode_force(beat):
    force = tuple(to_signed(beat >> (40 * axis), 40) for axis in range(3))
    return (beat >> 122) & 3, (beat >> 120) & 3, force


# Number formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    # Python's >> on a negative int is an arithmetic shift, and ints are wide,
    # so the rounding add never overflows.
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrapped_difference(j_coordinate, i_coordinate):
    return to_signed(j_coordinate - i_coordinate, 32)


def scaled_displacement(difference, shift):
    """Returns the 18-bit displacement and its saturation flag."""
    scaled = round_shift(difference, shift)
    clamped = saturate(scaled, 18)
    return clamped, clamped != scaled


def squared_distance(dsx, dsy, dsz):
    return round_shift(dsx * dsx + dsy * dsy + dsz * dsz, 10)


def table_coefficients(word):
    """Splits a table word into c0f, c1f, c0e and c1e."""
    return tuple(to_signed(word >> (16 * field), 16) for field in range(4))


def table_word(c0f, c1f, c0e, c1e):
    word = 0
    for field, value in enumerate((c0f, c1f, c0e, c1e)):
        word |= (value & 0xFFFF) << (16 * field)
    return word


def interpolate(c0, c1, t):
    return round_shift(c0 * 65536 + c1 * t, 8)


def axis_contribution(force_over_r, displacement):
    return round_shift(force_over_r * displacement, 6)


def is_excluded(differences, i_atom, j_atom):
    return differences == (0, 0, 0) and i_atom.type == j_atom.type


class Pair:
    """Result of one i-j interaction: force on j per axis, energy, table segment."""
    __slots__ = ("force", "energy", "segment")

    def __init__(self, force=(0, 0, 0), energy=0, segment=None):
        self.force = force
        self.energy = energy
        self.segment = segment

    @property
    def in_range(self):
        return self.segment is not None


ZERO_PAIR = Pair()


class UndefinedTableWord(Exception):
    pass


def evaluate_pair(i_atom, j_atom, shift, table):
    differences = tuple(wrapped_difference(j, i)
                        for j, i in zip(j_atom.position, i_atom.position))
    if is_excluded(differences, i_atom, j_atom):
        return ZERO_PAIR

    scaled = [scaled_displacement(d, shift) for d in differences]
    if any(flag for _, flag in scaled):
        return ZERO_PAIR
    displacement = [ds for ds, _ in scaled]
    r2 = squared_distance(*displacement)
    if r2 >= 1 << 24:
        return ZERO_PAIR

    segment = r2 >> 16
    t = r2 & 0xFFFF
    word = table[segment]
    if word is None:
        raise UndefinedTableWord(segment)
    c0f, c1f, c0e, c1e = table_coefficients(word)
    force_over_r = interpolate(c0f, c1f, t)
    energy = interpolate(c0e, c1e, t)
    force = tuple(axis_contribution(force_over_r, ds) for ds in displacement)
    return Pair(force, energy, segment)


def accumulate(total, value, bits):
    return saturate(total + value, bits)


# Swap

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def random_sequence(state, count):
    """The values of u that the generator gives from this state, in order."""
    values = []
    for _ in range(count):
        state = xorshift32(state)
        values.append(state & 0xFFFF)
    return values


def swap_index(delta, exp_shift):
    return min(63, (-delta) >> exp_shift)


def swap_pairs(parity):
    if parity:
        return [(1, 2)]
    return [(0, 1), (2, 3)]


def log_entry(accepts, parity, labels, step_index):
    return accepts | parity << 2 | labels << 8 | (step_index & 0xFFFF) << 16


def labels_value(labels):
    return sum(index << (2 * replica) for replica, index in enumerate(labels))


class RxfModel:
    """The unit seen at its ports, one transaction at a time.

    We apply every AXI access, position beat and reset in the order in which
    the caller presents them, which matches the unit only where the case
    file makes that order certain. A step is completed in full when its
    step-end beat arrives, swap included.
    """

    def __init__(self):
        # The fake RAM holds no known value at power-up and no reset clears it.
        self.table = [None] * SEGMENTS
        self.pairs_evaluated = 0
        self.pairs_in_range = 0
        self.control_in_reset = False
        self.core_in_reset = False
        self._reset_control()
        self._reset_core()

    # Resets

    def _reset_control(self):
        self.config = 0
        self.irq_status = 0
        self.irq_enable = 0
        # SEED reads back from the control side, so a core reset alone keeps
        # the value last written.
        self.seed_readback = SEED_DEFAULT
        self.seq_error = False
        self.log_overflow = False
        self.beta = [0] * 4
        self.exp = [0] * EXP_ENTRIES
        self.table_staging = 0
        self.log = []

    def _reset_core(self):
        self.generator = SEED_DEFAULT
        self.step_count = 0
        self.labels = list(range(REPLICAS))
        self.energy = [0] * REPLICAS
        self._clear_step()
        self.busy = False
        # READY rises 128 cycles after release, so it is unknown to a
        # transaction-level caller until a position beat has been accepted.
        self.ready_known = False

    def _clear_step(self):
        self.j_atoms = [[] for _ in range(REPLICAS)]
        self.j_force = [[] for _ in range(REPLICAS)]
        self.waiting = [None] * REPLICAS
        self.partial = [[0] * REPLICAS for _ in range(PIPELINES)]
        self.compute_phase = False
        self.step_shift = 0

    def assert_reset(self, domain):
        if domain in ("core", "both"):
            self.core_in_reset = True
            self._reset_core()
        if domain in ("ctl", "both"):
            self.control_in_reset = True
            self._reset_control()

    def release_reset(self, domain):
        if domain in ("core", "both"):
            self.core_in_reset = False
        if domain in ("ctl", "both"):
            self.control_in_reset = False

    # Control port

    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    def status(self):
        value = 0
        if self.busy:
            value |= STATUS_BUSY
        if not self.core_in_reset:
            value |= STATUS_READY
        if self.core_in_reset:
            value |= STATUS_CORE_RESET
        if self.seq_error:
            value |= STATUS_SEQ_ERROR
        if self.log_overflow:
            value |= STATUS_LOG_OVERFLOW
        if self.step_count & 1:
            value |= STATUS_PARITY
        return value

    def known_bits(self, address):
        """Bits of a read whose value does not depend on cycle timing."""
        if address == STATUS and not self.core_in_reset and not self.ready_known:
            return 0xFFFFFFFF & ~(STATUS_READY | STATUS_CORE_RESET)
        return 0xFFFFFFFF

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.config
        if address == STATUS:
            return self.status()
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == SEED:
            return self.seed_readback
        if address == STEP_COUNT:
            return self.step_count & 0xFFFFFFFF
        if address == LOG_COUNT:
            return len(self.log)
        if address == SWAP_LOG:
            return self.log.pop(0) if self.log else 0
        if address == LABELS:
            return labels_value(self.labels)
        if address == LOG_PEEK:
            return self.log[0] if self.log else 0
        if BETA_BASE <= address < BETA_BASE + 16:
            return self.beta[(address - BETA_BASE) // 4]
        if ENERGY_BASE <= address < ENERGY_BASE + 32:
            energy = self.energy[(address - ENERGY_BASE) // 8]
            if address & 4:
                return (energy >> 32) & 0xFFFFFFFF
            return energy & 0xFFFFFFFF
        if EXP_BASE <= address < EXP_BASE + 4 * EXP_ENTRIES:
            return self.exp[(address - EXP_BASE) // 4]
        return 0

    def write(self, address, data):
        """Applies a write and returns its response."""
        data &= 0xFFFFFFFF
        if address == CONFIG:
            self.config = data & CONFIG_BITS
        elif address == STATUS:
            if data & STATUS_SEQ_ERROR:
                self.seq_error = False
            if data & STATUS_LOG_OVERFLOW:
                self.log_overflow = False
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 3
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 3
        elif address == SEED:
            self.load_seed(data)
        elif BETA_BASE <= address < BETA_BASE + 16:
            self.beta[(address - BETA_BASE) // 4] = data & 0xFFFF
        elif EXP_BASE <= address < EXP_BASE + 4 * EXP_ENTRIES:
            self.exp[(address - EXP_BASE) // 4] = data & 0xFFFF
        elif TABLE_BASE <= address < TABLE_BASE + 8 * SEGMENTS:
            segment = (address - TABLE_BASE) // 8
            if address & 4:
                return self.write_table(segment, data)
            self.table_staging = data
        return RESP_OKAY

    def load_seed(self, data):
        value = data if data else SEED_DEFAULT
        self.generator = value
        self.seed_readback = value

    def write_table(self, segment, high):
        if self.busy:
            return RESP_SLVERR
        self.table[segment] = high << 32 | self.table_staging
        return RESP_OKAY

    def exp_shift(self):
        return (self.config >> 8) & 0x7F

    # Position port

    def position(self, beat):
        """Accepts one position beat and returns the force beats it releases."""
        if self.core_in_reset:
            raise RuntimeError("position beat offered while the core is in reset")
        kind, replica, atom = decode_position(beat)
        self.ready_known = True
        if not self.busy:
            self.busy = True
            self.step_shift = self.config & 0x1F

        if kind == POS_RESERVED:
            self._sequence_error()
            return []
        if kind == POS_J:
            if self.compute_phase or len(self.j_atoms[replica]) >= J_SLOTS:
                self._sequence_error()
            else:
                self.j_atoms[replica].append(atom)
                self.j_force[replica].append([0, 0, 0])
            return []
        if kind == POS_I:
            self.compute_phase = True
            waiting = self.waiting[replica]
            if waiting is None:
                self.waiting[replica] = atom
                return []
            self.waiting[replica] = None
            return self._sweep(replica, [waiting, atom])
        return self._step_end()

    def _sequence_error(self):
        self.seq_error = True
        self.irq_status |= IRQ_ERROR

    def _sweep(self, replica, atoms):
        held = self.j_atoms[replica]
        count = len(held)
        local_slots = max(1, (count + 1) // 2)
        shares = [[[0, 0, 0] for _ in range(PIPELINES)] for _ in atoms]

        for pipeline in range(PIPELINES):
            for local in range(local_slots):
                slot = 2 * local + pipeline
                if slot >= count:
                    continue
                word = self.j_force[replica][slot]
                for index, atom in enumerate(atoms):
                    pair = evaluate_pair(atom, held[slot], self.step_shift, self.table)
                    self.pairs_evaluated += 1
                    if pair.in_range:
                        self.pairs_in_range += 1
                    share = shares[index][pipeline]
                    for axis in range(3):
                        word[axis] = accumulate(word[axis], pair.force[axis], 40)
                        share[axis] = accumulate(share[axis], -pair.force[axis], 40)
                    self.partial[pipeline][replica] = accumulate(
                        self.partial[pipeline][replica], pair.energy, 48)

        beats = []
        for index in range(len(atoms)):
            force = tuple(saturate(shares[index][0][axis] + shares[index][1][axis], 40)
                          for axis in range(3))
            beats.append(force_beat(FRC_I, replica, force))
        return beats

    def _step_end(self):
        beats = []
        for replica in range(REPLICAS):
            if self.waiting[replica] is not None:
                beats += self._sweep(replica, [self.waiting[replica]])
                self.waiting[replica] = None

        # Drain
        for replica in range(REPLICAS):
            for word in self.j_force[replica]:
                beats.append(force_beat(FRC_J, replica, word))
        beats.append(force_beat(FRC_STEP_END, 0, (0, 0, 0)))

        energy = [saturate(self.partial[0][r] + self.partial[1][r], 48)
                  for r in range(REPLICAS)]
        self._swap(energy)
        self._clear_step()
        self.busy = False
        return beats

    # Swap

    def upcoming_random(self, count):
        return random_sequence(self.generator, count)

    def swap_deltas(self, energy):
        """(k, delta) for each pair that the next swap evaluates, before any accept."""
        parity = self.step_count & 1
        holder = {index: replica for replica, index in enumerate(self.labels)}
        return [(k, (self.beta[k] - self.beta[k + 1]) * (energy[holder[k]] - energy[holder[k + 1]]))
                for k, _ in swap_pairs(parity)]

    def _swap(self, energy):
        step_index = self.step_count
        parity = step_index & 1
        accepts = 0
        for order, (k, k_next) in enumerate(swap_pairs(parity)):
            replica_a = self.labels.index(k)
            replica_b = self.labels.index(k_next)
            delta = (self.beta[k] - self.beta[k_next]) * (energy[replica_a] - energy[replica_b])
            self.generator = xorshift32(self.generator)
            u = self.generator & 0xFFFF
            if delta >= 0:
                accepted = True
            else:
                accepted = u < self.exp[swap_index(delta, self.exp_shift())]
            if accepted:
                self.labels[replica_a], self.labels[replica_b] = k_next, k
                accepts |= 1 << order

        self.energy = energy
        self.step_count += 1
        entry = log_entry(accepts, parity, labels_value(self.labels), step_index)
        if len(self.log) < LOG_DEPTH:
            self.log.append(entry)
        else:
            self.log_overflow = True
            self.irq_status |= IRQ_ERROR
        self.irq_status |= IRQ_STEP_DONE
