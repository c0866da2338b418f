Replica-exchange force unit: interface
=======================================

``rxf_unit`` takes atom positions on a 128-bit stream, returns forces on a
second 128-bit stream and is configured over a 32-bit AXI4-Lite port. This
document gives everything that is visible at the ports and in the registers.
The arithmetic behind the force and energy values is defined in the
specification (the plan, sections "Number formats" and "Swap"), and this
document refers to it rather than repeating it.

Ports
-----

All ports are synchronous to the core clock ``clk`` except the AXI4-Lite
port and ``ctl_irq``, which are synchronous to ``ctl_clk``. ``ctl_clk`` is
made inside the block by dividing ``clk`` by two, so every rising edge of
``ctl_clk`` coincides with a rising edge of ``clk``. ``ctl_phase`` tells the
integrator which ``clk`` edges those are.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - ``clk``
     - control reset, synchronous to ``clk``, active low
   * - ``pos_valid``
     - in
     - 1
     - ``clk``
     - position beat valid
   * - ``pos_ready``
     - out
     - 1
     - ``clk``
     - position beat accepted when both are high
   * - ``pos_data``
     - in
     - 128
     - ``clk``
     - position beat, layout below
   * - ``frc_valid``
     - out
     - 1
     - ``clk``
     - force beat valid
   * - ``frc_ready``
     - in
     - 1
     - ``clk``
     - force beat taken when both are high
   * - ``frc_data``
     - out
     - 128
     - ``clk``
     - force beat, layout below
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``ctl_clk``
     - write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``ctl_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``ctl_clk``
     - write response channel (``bresp`` is zero while ``bvalid`` is low)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``ctl_clk``
     - read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``ctl_clk``
     - read data channel (``rdata`` and ``rresp`` are zero while ``rvalid``
       is low)
   * - ``ctl_irq``
     - out
     - 1
     - ``ctl_clk``
     - interrupt, level, active high
   * - ``ctl_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends on a rising edge of ``ctl_clk``,
       low while ``ctl_clk`` is stopped
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 1 in scan modes: the control domain is clocked by ``clk``
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs (tied low before scan insertion)

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` must be held
at 0. Every output is driven by a register, except the AXI ready and valid
outputs and ``ctl_irq``, which pass one AND gate after their register (the
reset mask described under "Resets"), and the AXI response fields, which
pass one gate that zeroes them while their valid or the reset mask is low.

Position beats
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 31:0
     - x, unsigned fraction of the box (2\ :sup:`32` is one box length)
   * - 63:32
     - y
   * - 95:64
     - z
   * - 103:96
     - atom type
   * - 105:104
     - replica
   * - 107:106
     - kind: 0 j-atom, 1 i-atom, 2 step end, 3 reserved
   * - 127:108
     - zero, ignored

A step is a sequence of beats that ends with a step-end beat. It has a load
phase, in which the j-atoms of the four replicas arrive, and a compute
phase, which starts with the step's first i-atom. Replicas may be mixed in
any order in both phases.

* The m-th j-atom of replica r in a step (m counts from 0 in arrival order)
  is held in slot m. At most 64 j-atoms per replica are held. A 65th and
  later one is accepted and discarded, and sets ``STATUS.SEQ_ERROR``.
* A j-atom that arrives after the step's first i-atom is accepted and
  discarded, and sets ``STATUS.SEQ_ERROR``.
* A beat of kind 3 is accepted and discarded, and sets
  ``STATUS.SEQ_ERROR``.
* Type, replica and position fields of a step-end beat are ignored.

Force beats
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 39:0
     - x force, 40-bit two's complement
   * - 79:40
     - y force
   * - 119:80
     - z force
   * - 121:120
     - replica
   * - 123:122
     - kind: 1 i-force, 0 j-force, 2 step end
   * - 127:124
     - zero

Force beats leave in three groups per step, always in this order.

1. i-forces, one for each i-atom, in the order in which the atoms were
   issued (see "Order of i-forces"). The force fields hold the i-atom's
   force as the specification defines it.
2. j-forces, after the step-end beat and after every i-force of the step:
   for replica 0, 1, 2 and 3 in turn, one beat for each held j-atom in slot
   order. The force fields hold the j-atom's accumulated force.
3. One step-end beat with replica 0 and zero force fields. It leaves after
   the step's swap is complete, so ``STEP_COUNT``, ``LABELS``, ``ENERGY``
   and the swap log already show the step when it arrives.

Every step sends its own groups, also a step with no i-atom or with
nothing but its step-end beat, and a step's beats all leave before any
beat of the next step, however ``frc_ready`` is driven.

Order of i-forces
~~~~~~~~~~~~~~~~~

The unit pairs i-atoms by replica. It keeps at most one waiting i-atom per
replica. When an i-atom of replica r arrives and no atom of r is waiting, it
waits. When one is waiting, the two are issued together as one sweep, the
waiting atom as slot A and the new one as slot B, and the replica has no
waiting atom again. When the step-end beat arrives, each atom still waiting
is issued alone, replicas 0 to 3 in order. Sweeps are issued in the order in
which they are formed, and the i-forces of a sweep leave in that order, A
before B.

For example, with atoms arriving as r0a, r1a, r0b, r2a, r1b and then the
step end, the i-forces leave as r0a, r0b, r1a, r1b, r2a. Within each
replica, i-forces therefore keep the arrival order of their atoms. Note
that an atom's force leaves only after its partner or the step end has
arrived, so a host that sends one i-atom of a replica and then waits for
its force will wait forever.

Handshakes
~~~~~~~~~~

``pos_ready`` is low while the core is in reset, during the 128 cycles in
which the force banks are cleared after it, and from the acceptance of a
step-end beat until that step's swap is complete. It can also be low for a
few cycles when sweeps are waiting to issue. ``frc_valid`` is low during a
core reset. Once ``frc_valid`` is high, the beat and ``frc_valid`` hold
until ``frc_ready`` is high. The unit never waits for ``frc_ready`` to
raise ``frc_valid``. Back-pressure on the force port stops the issue of new
sweeps once four i-forces are outstanding, and slows the j-force drain, but
never changes a value.

Registers
---------

Byte addresses on the AXI4-Lite port. Every register is 32 bits wide and
word aligned. ``wstrb`` is ignored, and every write writes all 32 bits.
Address bits 1:0 are ignored. Reads of unmapped addresses return 0, and
writes to them are ignored, both with an OKAY response. A read answers one
``ctl_clk`` cycle after its address is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x52584603
     - block identifier, by revision (see below)
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - [4:0] ``SHIFT``, displacement shift; [14:8] ``EXP_SHIFT``, swap
       index shift; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see text
     - [0] ``BUSY``; [1] ``READY``; [2] ``CORE_RESET``; [3] ``SEQ_ERROR``
       (W1C); [4] ``LOG_OVERFLOW`` (W1C); [5] ``PARITY``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``STEP_DONE``; [1] ``ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0], one bit for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``SEED``
     - RW, core
     - 0x9E3779B9
     - the value last written since the last control reset (0x9E3779B9
       after it, and a written 0 reads as 0x9E3779B9); not the generator's
       current state
   * - 0x018
     - ``STEP_COUNT``
     - RO, core
     - 0
     - steps completed since the last core reset
   * - 0x01C
     - ``LOG_COUNT``
     - RO
     - 0
     - [4:0] entries held in the swap log, 0 to 16
   * - 0x020
     - ``SWAP_LOG``
     - RO, pop
     - 0
     - the oldest log entry, removed by the read; 0 when the log is empty
   * - 0x024
     - ``LABELS``
     - RO, core
     - 0xE4
     - [2r+1:2r] temperature index held by replica r
   * - 0x028
     - ``LOG_PEEK``
     - RO
     - 0
     - the oldest log entry, left in the log; 0 when the log is empty
       (revision 2)
   * - 0x030 + 4k
     - ``BETA[k]``
     - RW
     - 0
     - [15:0] inverse temperature of temperature index k, unsigned, k = 0
       to 3
   * - 0x040 + 8r
     - ``ENERGY_LO[r]``
     - RO, core
     - 0
     - bits 31:0 of replica r's energy in the last completed step
   * - 0x044 + 8r
     - ``ENERGY_HI[r]``
     - RO, core
     - 0
     - bits 47:32 of that energy, sign-extended to 32 bits
   * - 0x100 + 4i
     - ``EXP[i]``
     - RW
     - 0
     - [15:0] acceptance threshold for swap index i, i = 0 to 63
   * - 0x800 + 8s
     - ``TABLE_LO[s]``
     - WO
     - 0
     - bits 31:0 of a force-table word, held in one staging register for
       every s = 0 to 255
   * - 0x804 + 8s
     - ``TABLE_HI[s]``
     - WO, core
     - none
     - bits 63:32 of word s; the write stores them with the staging
       register as word s in the table of every pipeline

"core" marks registers that live in the core domain or whose writes act on
it. Reads of the table window return 0. Bits that a register does not
define read 0. ``PARITY`` is bit 0 of ``STEP_COUNT``, and a log entry
carries the index of its own step, which is ``STEP_COUNT`` before the
step's increment.

``STATUS`` bits:

* ``BUSY`` is 1 from the acceptance of a step's first beat until that
  step's swap is complete.
* ``READY`` is 1 when the core is out of reset and the force banks are
  cleared.
* ``CORE_RESET`` is 1 while the core is in reset (``rst_n`` low, as seen
  through the unit's input register).
* ``SEQ_ERROR`` is set by a discarded position beat, when that beat
  reaches the head of the input buffer. There it can wait behind sweeps,
  and so behind back-pressure on the force port, but it is always set
  before that step's ``STEP_DONE``.
* ``LOG_OVERFLOW`` is set when a swap log entry is dropped because the log
  holds 16 entries.
* ``PARITY`` is the parity of the next step's swap (0 even, 1 odd).

``BUSY``, ``READY`` and ``CORE_RESET`` reach the control domain through
registers that load only on the ``clk`` edges between two ``ctl_clk``
edges, and a core reset clears ``LABELS``, ``STEP_COUNT``, ``ENERGY`` and
``PARITY`` only on such an edge. A change whose cause is on ``clk`` edge e
is therefore returned by a read whose value is taken on a ``ctl_clk`` edge
at e + 2 or later, and an earlier read returns the old value. This holds
in a simulation of the RTL and of the netlist as in the layout. The table
gives e for each change, counted in ``clk`` edges from port events. The
edge c is the one at which the pin register captures a new level of
``rst_n``, that is the first edge at which ``rst_n`` has that level at the
pin. A step publishes ``LABELS``, ``STEP_COUNT``, ``ENERGY`` and
``PARITY`` by loading them directly on an edge between two ``ctl_clk``
edges, so they are returned from the next ``ctl_clk`` edge, one control
cycle before ``BUSY`` falls and ``IRQ_STATUS.STEP_DONE`` is set (last row
of the table).

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - change
     - cause on edge e
     - first read with the new value
   * - ``CORE_RESET`` to 1 or to 0
     - c
     - c + 2
   * - ``BUSY`` to 1
     - the edge that accepts the step's first beat
     - e + 2
   * - ``BUSY`` to 0 at the end of a step
     - the edge at which ``pos_ready`` rises after the step's swap
     - e + 2, the first read that returns ``IRQ_STATUS.STEP_DONE`` set
   * - ``READY`` to 1
     - one edge before ``pos_ready`` rises after the force banks are
       cleared
     - the first ``ctl_clk`` edge after ``pos_ready`` rises
   * - ``BUSY`` and ``READY`` to 0 by a core reset
     - c + 2
     - c + 4
   * - ``LABELS``, ``STEP_COUNT``, ``ENERGY`` and ``PARITY`` to their reset
       values
     - c + 1
     - c + 3 or c + 4, whichever is a ``ctl_clk`` edge
   * - ``LABELS``, ``STEP_COUNT``, ``ENERGY`` and ``PARITY`` at the end of a
       step
     - one edge before ``pos_ready`` rises after the step's swap
     - e + 1, the edge at which ``pos_ready`` rises

``IRQ_STATUS.STEP_DONE`` is set when a step's swap completes.
``IRQ_STATUS.ERROR`` is set by every event that sets ``SEQ_ERROR`` or
``LOG_OVERFLOW``, also when that bit is already 1.
``ctl_irq`` is high when any bit of ``IRQ_STATUS`` is 1 together with its
bit of ``IRQ_ENABLE``.

Swap log entries
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 1:0
     - accept flags, bit i for the i-th pair evaluated in the step
   * - 2
     - parity of the step's swap (0 even, 1 odd)
   * - 7:3
     - zero
   * - 15:8
     - ``LABELS`` after the swap
   * - 31:16
     - the step's index since the last core reset, modulo 2\ :sup:`16`

Write responses
~~~~~~~~~~~~~~~

Every write gets OKAY, except a ``TABLE_HI`` write that the core takes
while ``BUSY`` is 1. A table write waits until ``READY`` is 1. That write gets SLVERR and changes no table word. A
table write that the core takes in the same cycle as the first beat of a
step is performed, because no sweep can read the table in that cycle.

Writes marked "core" (``SEED`` and ``TABLE_HI``) are passed to the core
domain, and their response is sent once the core has acted on them. The
write channels stay not ready while such a write is outstanding.

Order and conflicts
-------------------

``CONFIG.SHIFT`` is sampled when the first beat of a step is accepted and
holds for that step. A write to it during a step applies to the next step.
``CONFIG.EXP_SHIFT``, ``BETA`` and ``EXP`` are read by the swap unit while
it evaluates a step's pairs. Writes to them while ``BUSY`` is 1 give an
undefined swap result for that step, so a host must write them between
steps. A control reset while ``BUSY`` is 1 has the same effect: that
step's accept flags are undefined, while the generator still advances once
for each pair and the labels follow the flags.

A ``SEED`` write replaces the generator state. The core acts on it between
swap evaluations: one that arrives while a swap is being evaluated is held,
with its response, until that evaluation ends.

``ENERGY``, ``LABELS`` and ``STEP_COUNT`` change on one ``clk`` edge, one
control cycle before ``IRQ_STATUS.STEP_DONE`` is set (section
"Registers"), so reads after the interrupt and before the next step's end
see one consistent step.

A ``SWAP_LOG`` read on an empty log returns 0 and changes nothing. An entry
pushed in the same control cycle as a pop is kept.

Reading the log without removing an entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``LOG_PEEK`` read returns the same word as a ``SWAP_LOG`` read would, in
the ``SWAP_LOG`` format, but leaves the entry in the log, so a debugger can
look at the log and a host can retry a read without losing an entry. A
write to ``LOG_PEEK`` is ignored with an OKAY response.

A read's value is taken on the ``ctl_clk`` edge one cycle after its address
is accepted, and a step's entry enters the log on the edge that raises
``STEP_DONE``. When both fall on the same edge, the read sees the log as it
stood before that edge:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - ``LOG_PEEK`` read on the edge of a push, log empty
     - the read returns 0; the new entry is in the log for the next read
   * - ``LOG_PEEK`` read on the edge of a push, log full (16 entries)
     - the read returns the oldest entry; the new entry is dropped and
       ``LOG_OVERFLOW`` is set, as without the read
   * - ``LOG_PEEK`` read, then a ``SWAP_LOG`` read as the next read
     - both return the oldest entry, and the ``SWAP_LOG`` read removes it
   * - ``SWAP_LOG`` read, then a ``LOG_PEEK`` read as the next read
     - the ``LOG_PEEK`` read returns the entry after the removed one, or 0
       when the log is then empty

The next read on the port can have its address accepted at the earliest two
``ctl_clk`` cycles after the previous read's value was taken, when
``rready`` is high, so every pop or push between two reads is seen by the
second. A ``SWAP_LOG`` read on the edge of a push behaves as described
above.

Revisions
~~~~~~~~~

``ID`` tells the revisions of the block apart.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``ID``
     - releases
     - change
   * - 0x52584601
     - 1.0 to 1.4
     - first revision; 0x028 is unmapped and reads 0
   * - 0x52584602
     - 1.5
     - ``LOG_PEEK`` at 0x028, made as an ECO on release 1.4's layout
   * - 0x52584603
     - 1.6
     - a step after a drain held by ``frc_ready`` keeps every beat and its
       own step-end beat (section "Force beats"); status bits follow their
       cause on the edges given in section "Registers"

Resets
------

Both resets are synchronous to ``clk``, active low, and must be held low
for at least 4 ``clk`` cycles. Either may be asserted alone or together
with the other, at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - sweeps in flight, waiting i-atoms, j-atom counts, i-force pool and
       output buffer, energies, ``STEP_COUNT``, ``LABELS`` (to identity),
       the generator (to 0x9E3779B9), the parity (to even); the force banks
       are then written to zero in 128 cycles
     - the control domain and its registers, the force tables, the
       contents of the position banks (unused until reloaded)
   * - ``ctl_rst_n``
     - every control register, the swap log, ``IRQ_STATUS``, the staging
       of ``TABLE_LO``, outstanding AXI transactions
     - the whole core domain, including a step in progress
   * - both
     - all of the above; ``ctl_clk`` stops while both are low
     -
   * - power-up
     - nothing before the first reset
     - the force tables hold undefined words until written

During a core reset the control port keeps working. A ``SEED`` or
``TABLE_HI`` write that arrives during a core reset, or that is outstanding
when it starts, is held with its response withheld until the core has left
reset and acted on it. ``STEP_COUNT``, ``LABELS`` and ``ENERGY`` read their
reset values during a core reset. ``STEP_DONE`` of a step that a core reset
interrupts is never raised.

Each reset acts at the ports on the edges below, counted in ``clk`` edges
from the edge c at which its pin register captures the new level, that is
the first edge at which the pin has that level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - edge
   * - ``rst_n`` low: ``pos_ready`` falls
     - c + 1; a beat accepted on that edge is lost with the reset
   * - ``ctl_rst_n`` low: the AXI ready and valid outputs and ``ctl_irq``
       are low, and the control registers are cleared
     - c + 3 or c + 4, whichever is a ``ctl_clk`` edge; a step whose first
       beat is accepted up to that edge samples the old ``CONFIG.SHIFT``
   * - ``ctl_rst_n`` high after a control reset alone: the first address
       is accepted
     - c + 8 or c + 9, whichever is a ``ctl_clk`` edge
   * - ``ctl_rst_n`` high while ``rst_n`` is low or rises on the same edge:
       the first address is accepted
     - c + 8, because ``ctl_clk`` restarts in a known phase

The AXI ready and valid outputs and ``ctl_irq`` stay low from the clearing
edge until the ``ctl_clk`` edge before the one that can accept the first
address, at which the ready outputs rise. A step that completes in that
time is still completed by the core, but its log entry and ``STEP_DONE``
are lost. The core ignores every request from the control domain during
that time, including one that was outstanding when the reset started. A
``SEED`` or ``TABLE_HI`` write whose response a control reset cuts off may
or may not have taken effect, depending on the cycle, because the core may
have acted on it before the reset started, so a host writes it again.

Clocking for the integrator
---------------------------

``ctl_clk`` has a period of 2 ns and its rising edges are those ``clk``
edges that end a cycle in which ``ctl_phase`` is high. AXI inputs must be
launched from ``ctl_clk`` (or from ``clk`` in a cycle in which the next
edge is a ``ctl_clk`` edge) and are sampled only on ``ctl_clk`` edges. The
port budgets are in the specification, section "Port budgets".
