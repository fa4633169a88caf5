==========================================
FFT engine specification
==========================================


1  The design
=============

The FFT engine is the first test block of tregaron-eco. It computes the
discrete Fourier transform of frames of N = 1,024 complex samples, forward or
inverse, with a radix-4 decimation-in-frequency algorithm in five passes.
Samples and results have 16-bit two's complement real and imaginary parts,
and the twiddle factors have 18-bit parts. One radix-4 butterfly is issued
every core cycle. It contains three complex multipliers, which makes twelve
real multipliers of 18 × 18 bits. Each pass scales its results by a
programmable right shift and saturates them, so with the reset schedule (a
shift of 2 in every pass) a result is close to the transform divided by N.

Samples enter in the sample clock domain through an asynchronous FIFO and are
processed in the core clock domain, where the passes alternate between two
banks of four SRAMs. A third group of four SRAMs holds the twiddle table,
which a host writes over a qualified bus, together with three configuration
registers. Results leave in natural order on a forwarded clock, the core
clock divided by two. A clock mux runs the core from the sample clock for
bring-up. The block contains 12 SRAMs, and its standard cells are counted by
unit in section 11.

The RTL is in tests/cases/fft/rtl/, read in the order of its files.txt, with
``fft_engine`` as the top module. The bit-exact reference model is
tests/cases/fft/model/fft_model.py, and the self-checking testbench is in
tests/cases/fft/tb/. The units are listed below.

=============================  ==========================================  ==============
Unit                           Instance (module)                           Clock
=============================  ==========================================  ==============
Clock mux                      ``u_clock_mux_buffer`` (kit cell)           none
Output clock divider           ``out_divider_q``, ``u_out_clock_buffer``   core
Reset synchronizers            ``u_*_reset_sync`` (fft_reset_sync)         one each
Sample FIFO                    ``u_fifo`` (fft_fifo)                       sample, core
Host interface, configuration  ``u_host`` (fft_host)                       sample
Frame control and read-out     ``u_core`` (fft_core)                       core
Address generators             ``u_core.u_read_address``,                  core
                               ``u_core.u_write_address`` (fft_address)
Butterfly                      ``u_core.u_butterfly`` (fft_butterfly)      core
SRAM wrappers                  ``u_core.u_bank_a_ram0`` to                 core
                               ``u_core.u_twiddle_ram3`` (fft_ram)
Output interface               ``u_output`` (fft_output)                   out_clk
=============================  ==========================================  ==============


2  Ports
========

The ports are listed below, with the widths of the full, the reduced and the
CI configuration (section 10). A transfer takes place at a rising edge of the
port's clock at which valid and ready are both 1. Once out_valid is 1, it and
out_first, out_re and out_im stay unchanged until the word is taken, a reset
aside.

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 14 49

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - sample_clk
     - in
     - 1
     - clock
     - Sample clock (section 3).
   * - core_clk
     - in
     - 1
     - clock
     - Core clock in mode func (section 3).
   * - bringup
     - in
     - 1
     - static
     - Clock mux select, 0 for core_clk and 1 for sample_clk. The mux is
       plain logic and can glitch when it switches, so the select is changed
       only while a reset input is asserted.
   * - rst_sample_n
     - in
     - 1
     - asynchronous
     - Reset, active low (section 4).
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - Reset, active low (section 4).
   * - in_valid
     - in
     - 1
     - sample_clk
     - A sample is offered.
   * - in_ready
     - out
     - 1
     - sample_clk
     - The FIFO accepts a sample. It is 0 while the FIFO is full (section 8)
       and during and after a reset (section 4).
   * - in_first
     - in
     - 1
     - sample_clk
     - Marks sample 0 of a frame.
   * - in_re, in_im
     - in
     - 16 / 10 / 3
     - sample_clk
     - Sample, two's complement.
   * - host_valid
     - in
     - 1
     - sample_clk
     - A host write is offered.
   * - host_ready
     - out
     - 1
     - sample_clk
     - The host port accepts a write (section 5).
   * - host_addr
     - in
     - 11 / 7 / 7
     - sample_clk
     - Write address (section 5).
   * - host_wdata
     - in
     - 32 / 21 / 6
     - sample_clk
     - Write data.
   * - out_clk
     - out
     - 1
     - clock
     - Forwarded clock, the core clock after the mux divided by two. It is
       held low while the core logic is in reset.
   * - out_valid
     - out
     - 1
     - out_clk
     - A result word is offered.
   * - out_ready
     - in
     - 1
     - out_clk
     - The receiver takes the word, sampled at the rising edge of out_clk.
   * - out_first
     - out
     - 1
     - out_clk
     - Marks word 0 of a frame.
   * - out_re, out_im
     - out
     - 16 / 10 / 3
     - out_clk
     - Result, two's complement or offset binary (section 5).

The output registers are clocked by the rising edge of out_clk, so the
output port gets its own clock at the boundary. out_first, out_re and out_im
have no reset and are defined only while out_valid is 1.


3  Clocks
=========

The core period P is chosen by the flow's period sweep. Candidate periods are
run side by side through the stock flow, and the period at which the routed
start's slow-corner WNS lies between 5% and 10% of the period negative is
frozen and recorded in the run record. At full size P is 1,335 ps, the
reduced configuration runs at 1,600 ps and the CI configuration at 540 ps. Every SDC holds it as
``core_period`` and derives the other figures from it. The sample period is
2.5 P. Function does not depend on the ratio of the two clocks, and the
crossing limits of section 6 hold for any sample period of P or longer.

The clock mux is synthesized from ``bringup ? sample_clk : core_clk`` and
drives the kit cell ``BUFx4_ASAP7_75t_R u_clock_mux_buffer``, whose output
clocks every core register and the 12 SRAMs. The divider register
``out_divider_q`` toggles on the core clock and drives the kit cell
``u_out_clock_buffer``, whose output is out_clk and clocks the output
registers. The clocks of the constraints are listed below.

================  ====================  ================  ============  =======  =======
Clock             Defined at            Master            Relation      Period   Mode
================  ====================  ================  ============  =======  =======
clk_core          port core_clk                                         P        both
clk_sample        port sample_clk                                       2.5 P    both
core_from_core    u_clock_mux_buffer/Y  clk_core          through mux   P        func
core_from_sample  u_clock_mux_buffer/Y  clk_sample        through mux   2.5 P    bringup
out_div_core      u_out_clock_buffer/Y  core_from_core    divided by 2  2 P      func
out_div_sample    u_out_clock_buffer/Y  core_from_sample  divided by 2  5 P      bringup
out_clk_core      port out_clk          out_div_core      forwarded     2 P      func
out_clk_sample    port out_clk          out_div_sample    forwarded     5 P      bringup
================  ====================  ================  ============  =======  =======

The block has two modes. Mode func (func.sdc) sets ``bringup`` to 0 by case
analysis and runs the core from core_clk. Mode bringup (bringup.sdc) sets it
to 1 and runs the core and the divider from sample_clk. Each mode SDC defines
only the generated clocks of its own mode. The stock flow reads one SDC
(flow.sdc) with the select free, in which the two clocks on each mux and
divider pin are physically exclusive and the groups of the two modes are
exclusive as a whole. The clock tree builder stops on two generated clocks at
one pin, so until the tree is built flow.sdc holds the select at 0 and
defines the func clocks alone. The flow reads it again after the tree is
built, with the select released.

The core clock and out_clk come from one tree, so the paths between them are
no crossings. The core changes its handoff registers only at the core edges
at which out_clk falls, and the output registers take the word at the next
rising edge of out_clk, one core period later, which is the setup check. The
handoff never changes at an edge at which out_clk rises, so its hold check
is against the rising edge of out_clk one core period before the launch. The
SDCs set this with set_multicycle_path -hold 1 -start from the handoff
registers to the divided clocks, and an assertion in fft_core checks the
load edges in every simulation.

All three SDCs share the same figures, in ps. Clock uncertainty is 20 for
setup and 10 for hold. Cell and net delays are derated by 5% early and late,
and the SRAMs by 10%, because their Liberty has a typical view alone. Every
input is driven by a BUFx4_ASAP7_75t_R and every output has a load of
2.0 fF. The port budgets below are assumed figures of the environment, given
as fractions of the port clock's period. The sample ports are referenced to
the layout's mean clock arrival at the sample registers.

=====================================  ==========  =============  =============
Ports                                  Clock       Max delay      Min delay
=====================================  ==========  =============  =============
sample and host inputs                 sample_clk  input 0.40     input 0.05
in_ready, host_ready                   sample_clk  output 0.40    output −0.05
out_valid, out_first, out_re, out_im   out_clk     output 0.20    output −0.05
out_ready                              out_clk     input 0.40     input 0.05
=====================================  ==========  =============  =============

Mode func takes the out_clk budgets as fractions of its out_clk period, 2 P,
and mode bringup as fractions of its out_clk period, 5 P. flow.sdc takes them
as fractions of 2 P in both modes.


4  Resets
=========

Each reset input is asynchronous and active low. Four synchronizers, each of
two flops with asynchronous assertion and release after two rising edges of
its clock, reset the logic listed below. The three that take both inputs see
their AND, so either input alone asserts them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Synchronizer
     - Input
     - Clock
     - Logic reset
   * - u_sample_reset_sync
     - rst_sample_n
     - sample_clk
     - The configuration registers, the host's staged-write flags and
       u_host.u_status_reset_sync.
   * - u_crossing_reset_sync
     - rst_sample_n and rst_core_n
     - sample_clk
     - The FIFO write side (write pointers, read pointer synchronizer), and
       through u_host.u_status_reset_sync the host's status flops (below).
   * - u_core_reset_sync
     - rst_sample_n and rst_core_n
     - core clock
     - The FIFO read side (read pointers, write pointer synchronizer), frame
       control, pass and read-out sequencing, the read-out queue and
       handoff, the butterfly's valid pipeline, the SRAM enables, the
       twiddle acknowledge, the alive and busy flags with the core's
       synchronizers, and the out_clk divider.
   * - u_output_reset_sync
     - rst_sample_n and rst_core_n
     - out_clk
     - out_valid and the take flag to the core.

The host's status flops are the twiddle request, the busy acknowledge, and
the alive, busy and twiddle acknowledge synchronizers. They decide which
offered writes the host's staging registers take (section 5), so they take the
crossing reset through the two-flop synchronizer u_host.u_status_reset_sync,
which only the sample synchronizer resets. Its assertion and release reach
them two rising sample edges after the crossing reset's, so a core reset
changes what the host takes only at a sample edge. A reset of rst_sample_n
still clears them at once.

Data registers (FIFO words, the twiddle bus, datapath, address and port
registers, out_first, out_re, out_im) have no reset, and the SRAMs keep their
contents through a reset.

A reset of rst_core_n alone resets everything except the configuration
registers, which keep their values. A write that the host offers while
host_ready is 0 is not transferred and changes nothing, and a configuration
write transferred before rst_core_n falls takes effect. The one edge left
open is the rising sample edge in whose setup and hold window rst_core_n
falls: a configuration write offered there either takes effect whole or
leaves the register as it was. A reset of rst_sample_n alone resets
everything, and the configuration registers return to their reset values
(section 5). In both cases the FIFO loses its contents, because both of its
pointers return to zero, and a frame that is being loaded, processed or read
out is dropped. out_valid falls as the reset is asserted, and no word of the
dropped frame appears afterwards. The core returns to idle and stores
nothing until a word with in_first = 1 arrives.

The twiddle table keeps its contents. A twiddle write that the host port has
accepted but not yet completed (host_ready still 0) leaves the addressed word
undefined, so the host writes that word again after the reset.

While the core logic is in reset the divider is held, so out_clk stays low.
It rises again one core cycle after the core synchronizer releases, and
out_valid stays 0 until the output synchronizer has seen two rising edges of
out_clk.

in_ready and host_ready are 0 while any of the sample, crossing and core
synchronizers is asserted, because both are gated by the crossing reset
itself. The alive flag is set one core cycle after the core synchronizer
releases and reaches the sample domain through a two-flop synchronizer that
the status reset releases two edges after the crossing reset, so the two
ready outputs rise no earlier than the sixth rising sample edge after the
last reset input is released. No port therefore accepts a transfer while the
logic behind it is in reset. A
transfer offered in the first cycle in which its ready is 1 is accepted
normally.


5  Host interface
=================

The host port writes the twiddle table and the configuration registers. It
has no read path. With A = HOST_ADDR_W = 2 (PASSES − 1) + 3, the address map
is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - host_addr[A−1]
     - Other address bits
     - Target
     - host_wdata
   * - 0
     - [A−2:2] entry k, [1:0] stripe t
     - twiddle SRAM t, word k
     - stripe t of entry k (section 7)
   * - 1
     - [0] = 0, [A−2:1] ignored
     - configuration register 0
     - [0] inverse, [1] offset
   * - 1
     - [0] = 1, [A−2:1] ignored
     - configuration register 1
     - [2 PASSES − 1:0] schedule

The configuration registers are listed below. They are the sample-domain
registers ``u_host.config_inverse_q``, ``config_offset_q`` and
``config_schedule_q``. Data bits outside the fields are ignored.

=========  ===========  ============  =============  =====================================
Register   Field        Bits          Reset          Function
=========  ===========  ============  =============  =====================================
0          inverse      [0]           0              1 selects the inverse transform
0          offset       [1]           0              1 inverts the MSB of out_re and out_im
1          schedule     [2s+1:2s]     2 in each      right shift of pass s, 0 to 3
                                      field (0x2AA
                                      full, 0x2A
                                      reduced
                                      and CI)
=========  ===========  ============  =============  =====================================

The core reads the configuration without a synchronizer, which is safe
because of the idle rule below. It makes the configuration quasi-static.

1. The core raises ``core_busy_q`` when it leaves idle, which it does when a
   word is waiting in the FIFO. It loads no word until it sees
   ``busy_acknowledge_q`` through its synchronizer.
2. The sample side sets ``busy_acknowledge_q`` one sample cycle after its
   synchronized copy of the busy level rises and no write is staged (below),
   and clears it after that copy falls.
3. host_ready is 1 only while the core's alive flag is seen, the
   synchronized busy level and ``busy_acknowledge_q`` are both 0 and no
   twiddle write is staged or pending. The port refuses writes from the sample cycle in
   which it sees busy.
4. The core drops ``core_busy_q`` only when it is idle, which means that no
   frame is being loaded, processed or read out and the FIFO is empty. It
   raises it again only after it has seen ``busy_acknowledge_q`` low. A frame
   is read out once its last word has left the core for the output register,
   and a write accepted while that word waits at the port does not change it.

Each transferred write passes two staging registers in u_host
(``write_valid_q`` and the registers beside it) and is committed at the
second rising sample edge after its transfer, and only if
u_host.u_status_reset_sync shows that the crossing reset was released at the
transfer's edge. Before that edge the synchronizer's output holds the
crossing reset as the transfer's edge saw it, so a write offered while
host_ready was 0 because of a reset is dropped, and a write transferred
before the reset is committed. A configuration register therefore changes
two sample edges after a transfer to it and at no other time except a sample
reset. Because the acknowledge waits for the staged writes, every write
transferred before the port saw busy is in its register before the core sees
the acknowledge.

A frame is therefore processed and read out with the configuration held when
the core saw the acknowledge, and no write is accepted until the core is idle
again. The core stays busy over back-to-back frames, so host writes wait until
the input pauses and the last frame has been read out. ``fft_engine``
contains an assertion in the core domain that proves the rule in every
simulation. On the first cycle at which ``core_busy_q`` and the synchronized
acknowledge are both 1 it captures a shadow of the three registers, and on
every later cycle of that state it reports an error if they differ from it.
Synthesis removes the check.

Twiddle words cross on a qualified bus. A transferred twiddle write loads
``u_host.twiddle_bus_q`` with {entry, stripe, data} (42 bits full, 27
reduced, 12 CI), and its commit two sample edges later toggles
``twiddle_request_q``. host_ready is 0 from the cycle after the transfer until
the acknowledge returns, so the bus holds its value for the whole transfer,
which an assertion in fft_host checks in every simulation. A twiddle write
offered while the core is in reset is never committed, so no request
reaches the core. The core synchronizes the toggle in two flops, loads the word into
its SRAM write-data registers only on that qualified write, writes it into
twiddle SRAM ``stripe`` at word ``entry`` while ``core_busy_q`` is 0, and
toggles ``twiddle_acknowledge_q``, which returns through two flops in the
sample domain. A twiddle write accepted just as the core leaves idle is
applied when the core is idle again, and the frames in between use the old
word. Configuration writes need no handshake and can follow each other in
consecutive cycles.


6  Crossings
============

Every path between the sample clock and the core clock is listed below. T is
the shorter of the two periods, min(P, 2.5 P) = P, and K is the skew budget
of a bus. Each limit is set with set_max_delay or set_min_delay and
-ignore_clock_latency, so it bounds the data path alone, from the launch
register's clock pin to the data pin of the destination. The instance names
are those of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 15 15

   * - Source register
     - Destination
     - Scheme
     - Max-delay
     - Min-delay
   * - u_fifo.write_gray_q (sample)
     - u_fifo.u_write_gray_sync.stage0_q (core)
     - 5-bit Gray pointer, two-flop synchronizer
     - T − K
     - 0
   * - u_fifo.read_gray_q (core)
     - u_fifo.u_read_gray_sync.stage0_q (sample)
     - 5-bit Gray pointer, two-flop synchronizer
     - T − K
     - 0
   * - u_fifo.storage_q (sample)
     - core load registers
     - FIFO word, held until its pointer is synchronized
     - 2 T − K
     - 0
   * - u_host.twiddle_request_q (sample)
     - u_core.u_twiddle_request_sync.stage0_q (core)
     - toggle qualifier, two-flop synchronizer
     - T − K
     - 0
   * - u_host.twiddle_bus_q (sample)
     - core twiddle SRAM port registers
     - qualified bus, held until the acknowledge returns
     - 2 T − K
     - 0
   * - u_core.twiddle_acknowledge_q (core)
     - u_host.u_twiddle_acknowledge_sync.stage0_q (sample)
     - toggle acknowledge, two-flop synchronizer
     - T − K
     - 0
   * - u_core.core_busy_q (core)
     - u_host.u_busy_sync.stage0_q (sample)
     - status level, two-flop synchronizer
     - T − K
     - 0
   * - u_host.busy_acknowledge_q (sample)
     - u_core.u_busy_acknowledge_sync.stage0_q (core)
     - status level, two-flop synchronizer
     - T − K
     - 0
   * - u_core.core_alive_q (core)
     - u_host.u_alive_sync.stage0_q (sample)
     - status level, two-flop synchronizer
     - T − K
     - 0
   * - u_host.config_inverse_q, config_offset_q, config_schedule_q (sample)
     - butterfly and read-out queue (core)
     - quasi-static under the idle rule
     - 2 T − K (mode SDCs), false path (flow SDC)
     - false path
   * - ports rst_sample_n, rst_core_n
     - the four reset synchronizers
     - asynchronous assertion, synchronous release
     - T
     - 0

The skew budget is K = 25 + 25 + 20 = 70 ps, the sum of the launch skew
(spread of clock arrival over a bus's launch registers), the capture skew
(spread over its first-stage registers) and the capture aperture of the
first stage. Each is an assumed figure of the constraints. The judge measures
the launch and capture spread of each pointer bus after extraction and fails
a bus whose spread exceeds its 25 ps (tregaron-eco specification, section 17).

Two successive steps of a Gray pointer are launched at least one sending
period apart, and a capture edge must see at most one of them in flight.
This holds when every bit's data path is shorter than the smaller of the two
periods less the launch skew, the capture skew and the aperture, which gives
T − K. The receiving period alone would not do, because with a receiving
period longer than the sending one two steps could arrive inside one window.

A FIFO word is written at the same sample edge that advances the write
pointer, and it stays unchanged until the read pointer has passed it. The
core acts on the new pointer no earlier than the second core edge after its
first synchronizer stage has captured it, and that capture cannot precede
the write. The word therefore has two receive periods from its launch, which
gives 2 T − K. The twiddle bus is loaded at the edge that toggles the
request and is captured by the twiddle SRAM port registers no earlier than
the second core edge after the toggle's first-stage capture, so it has the
same limit. It then stays unchanged until the acknowledge returns.

The qualifiers and status levels are single bits, so their order is no
concern. They are held to the same T − K as a pointer bit, so that each
change is captured by the first or second receive edge after its launch,
which bounds the latency of the handshakes. The reset inputs have no clock.
Their paths from the ports into the synchronizers are held to one period T,
so that a reset reaches every domain within one core period. The bringup SDC keeps
these limits, which are tighter than its own periods would need.

The configuration registers are the only false paths. They are
quasi-static because the host port writes them only while the core is idle
(section 5), and the assertion in ``fft_engine`` proves that they do not
change while the core works. The core reads them no earlier than the second
core edge after the busy acknowledge reaches its first synchronizer stage,
which gives them the 2 T − K of a held bus. The mode SDCs bound their setup
side by that limit and set only their hold side false, because sign-off
requires every crossing to keep a bound. The flow SDC sets them false on
both sides, which left the stock flow free to ignore them.

The two-flop synchronizers named in the table (stages ``stage0_q`` and
``stage1_q``), the four reset synchronizers and u_host.u_status_reset_sync are
the block's synchronizer chains. Sign-off times only the limits in the table. Gray coding and the
stability of the held buses are checked by assertions in fft_fifo and
fft_host in every simulation, not by sign-off: each pointer changes in at
most one bit at each edge of its clock, no word is written over one that
the read pointer has not yet passed, and the twiddle bus stays unchanged
while its request is pending. A zero-delay simulation cannot show a bus
caught in mid-change, so the path limits above remain sign-off's.


7  SRAM map
===========

The block contains 12 single-port SRAMs, all clocked by the core clock, in
three groups of four that are listed below. The macro is fakeram7_256x32 at
full size and fakeram7_64x21 in the reduced and CI configurations. Each
wrapper ``fft_ram`` holds its macro as ``g_macro.u_macro`` and ties the unused
upper address bits to 0. The CI configuration's words are narrower than the
macro, so its own wrapper (section 10) also ties the upper write-data bits
to 0 and leaves the upper read-data bits open.

=========  ==================================  ============================================
Group      Instances                           Use
=========  ==================================  ============================================
Bank A     u_core.u_bank_a_ram0 to _ram3       load, source of even passes, destination of
                                               odd passes
Bank B     u_core.u_bank_b_ram0 to _ram3       destination of even passes, source of odd
                                               passes, read-out
Twiddle    u_core.u_twiddle_ram0 to _ram3      twiddle table
=========  ==================================  ============================================

Sample address a (0 to N − 1) has PASSES base-4 digits. A bank holds sample
a in SRAM m(a) at word w(a), where m(a) is the sum of the base-4 digits of a
modulo 4 and w(a) = a >> 2. A bank therefore uses N/4 words of each SRAM (256
of 256 full, 16 of 64 reduced and CI). The four addresses of a butterfly differ in
one base-4 digit only, so they fall in four different SRAMs and are read and
written in one cycle. A sample word holds the real part in bits
[DATA_W − 1:0] and the imaginary part in bits [2 DATA_W − 1:DATA_W], and the
bits above are written as 0.

Twiddle entry k is packed from bit 0 as w1.re, w1.im, w2.re, w2.im, w3.re and
w3.im, each TW_W bits wide (108 bits full, 72 reduced, 24 CI). Twiddle SRAM t holds
bits [t RAM_W + RAM_W − 1 : t RAM_W] of every entry, with entry k at word k,
so one butterfly reads one word from each of the four. The padding bits above
the six parts are ignored.

The floorplan places bank A and twiddle SRAMs 0 and 1 along the top edge of
the core, and bank B and twiddle SRAMs 2 and 3 along the bottom edge, in
pairs placed back to back with the right SRAM of each pair mirrored.


8  Frame schedule and rates
===========================

A frame passes through the steps below. Bank A and bank B are each one
frame, and they alternate between passes rather than between frames.

1. Load. The core takes FIFO words at up to one a core cycle. Words before
   the first with in_first = 1 are dropped, and that word is stored at
   address 0 of bank A and the following words at increasing addresses. A
   word with in_first = 1 during a load restarts it at address 0. The load
   ends with the N-th word.
2. Wait. The passes start when the read-out of the previous frame has
   released bank B.
3. Passes. Pass s (s = 0 to PASSES − 1) reads bank A and writes bank B when s
   is even, and the reverse when s is odd. PASSES is odd, so the result ends
   in bank B. One butterfly is issued every core cycle, N/4 in a pass. A pass
   starts after the last write of the one before, and the pipeline from
   read to write is 8 core cycles long.
4. Read-out and the next load. Bank B is read in natural order, one word
   every two core cycles while out_ready allows, and the core returns to
   step 1 for the next frame at the same time.

No word is taken from the FIFO during steps 2 and 3, so the FIFO fills and
in_ready falls, which holds the input off while the passes run. Each pass
waits for the 8-cycle pipeline to drain, which adds 8 PASSES cycles, so a
frame occupies the core for at least PASSES · N/4 + 8 PASSES + 2 N core
cycles. In mode func the sample port delivers at most one sample every 2.5
core cycles, and only the 16 words of the FIFO can arrive while the passes
run, so the load of the remaining N − 16 words can take longer than the
read-out. The frame period is then
PASSES · N/4 + 8 PASSES + max(2 N, 2.5 (N − 16)) core cycles, and the FIFO's
and the handshakes' synchronizers add up to 10 more. The figures are listed
below, with out_ready held at 1. The measured rows are the testbench's
``FIGURE frame period`` of its workload and bringup runs (run.sh full and ci),
with the sample period at 2.5 P.

=====================================================  ==========  ===============
Figure                                                 Full        Reduced and CI
=====================================================  ==========  ===============
Butterfly cycles of the passes, PASSES · N/4           1,280       48
Pipeline drains, 8 PASSES                              40          24
Read-out, 2 N                                          2,048       128
Frame bound of the core, cycles                        3,368       200
Sustained input bound of the core, samples a cycle     0.30        0.32
Load at one sample each 2.5 core cycles, 2.5 (N − 16)  2,520       120
Frame in mode func, bound, core cycles                 3,840       200
Frame in mode func, measured, core cycles              3,850       200 to 202
Frame in mode bringup, measured, sample cycles         3,368       200
Sustained input in mode func, samples a core cycle     0.27        0.32
=====================================================  ==========  ===============

In mode bringup the core runs from the sample clock and loads one word a
cycle, so the core's bounds hold, counted in sample cycles.


9  Arithmetic
=============

All values are two's complement integers, and the arithmetic is bit-exact.
Every intermediate value is wide enough never to overflow, and only the final
saturation clips. D is DATA_W and W is TW_W, >> is an arithmetic right shift
(rounding toward minus infinity), and sat(x) clips x to
[−2^(D−1), 2^(D−1) − 1]. Complex operations apply to the real and imaginary
parts separately.

Pass s has span S = 4^(PASSES−1−s). Butterfly b (0 to N/4 − 1) has
j = b mod S and base = (b div S) · 4 S + j. It reads the source bank at
a_q = base + q S for q = 0 to 3, which gives x_q, and uses twiddle entry
k = j · 4^s. It computes the following and writes y_q to a_q of the
destination bank.

::

   t0 = x0 + x2              t1 = x0 - x2
   t2 = x1 + x3              t3 = x1 - x3
   u0 = t0 + t2              u2 = t0 - t2
   forward (inverse = 0):    u1 = (t1.re + t3.im, t1.im - t3.re)
                             u3 = (t1.re - t3.im, t1.im + t3.re)
   inverse (inverse = 1):    u1 and u3 exchanged

   w_q = factor q of entry k (q = 1, 2, 3), with its imaginary part negated
         when inverse = 1
   v0  = u0
   v_q = (u_q * w_q + 2^(W-2)) >> (W-1)             per part, q = 1, 2, 3
   y_q = sat((v_q + r) >> sh)                       per part, q = 0 to 3
         sh = schedule bits [2s+1:2s], r = 2^(sh-1) if sh > 0, else 0

The complex product is (u.re w.re − u.im w.im, u.re w.im + u.im w.re).
Output word n (0 to N − 1) is the sample of bank B after the last pass at
the address whose base-4 digits are those of n in reverse order. With
offset = 1 the MSB of each part is inverted.

The host writes the twiddle table, so the hardware takes any values. As w_q
of entry k, the testbench writes the real and imaginary parts of
exp(−2πi q k / N), multiplied by 2^(W−1) − 1 and rounded half away from
zero.

9.1  Rounding of the block scaling
----------------------------------

The parameter ROUND_EVEN of fft_engine, which fft_core passes on to
fft_butterfly, selects how the block scaling rounds. With ROUND_EVEN = 0 the
scaling is the formula above, which rounds a result that lies exactly
half-way up (toward plus infinity). With ROUND_EVEN = 1 it rounds half to
even. A result lies half-way when the sh bits shifted out of v_q equal
2^(sh−1), and it then rounds to the even one of its two neighbours, so the
LSB of (v_q + r) >> sh is cleared before the saturation. Other results round
to the nearest value in both cases, and a shift of 0 does not round. The
examples below are for sh = 2.

=========  ==========  ==============  ================
v_q        v_q / 4     ROUND_EVEN = 0  ROUND_EVEN = 1
=========  ==========  ==============  ================
6          1.5         2               2
10         2.5         3               2
7          1.75        2               2
−6         −1.5        −1              −2
−10        −2.5        −2              −2
=========  ==========  ==============  ================

The model takes the rounding as the field round_even of its parameter set.
A testbench may not override the top's parameters, so the define
FFT_ROUND_EVEN sets the default of ROUND_EVEN to 1, and the testbench then
reads the vectors generated for that rounding. tests/cases/fft/tb/run.sh
takes the rounding (half_up or even) after the size, and CI runs the CI size
with both.

Each start's make target names its rounding, and the two values build into
separate folders, as the table below lists. The first full-size start and
the reduced and CI starts were frozen before the parameter existed. The
half-up scaling keeps a generate branch of its own, so ROUND_EVEN = 0
elaborates the same cells in the same order as before, and synthesis of the
first start writes the same database (1_synth.odb). Only the source line
attributes of its Yosys netlist differ. The netlist drop keeps every input
of the first full-size start except the rounding.

================  ==========  ==========================  =======================
Start             ROUND_EVEN  Make target                 Build folder
================  ==========  ==========================  =======================
Full size, first  0           ``make fft-start``          build/fft-full
Full size, drop   1           ``make fft-drop-start``     build/fft-full-even
Reduced           0           ``make fft-reduced-start``  build/fft-reduced-p1600
CI                0           ``make fft-ci-start``       build/fft-ci-p540
================  ==========  ==========================  =======================

Each full-size start's target compares the SHA-256 digests of the rebuilt
6_final.v and 6_final.def with those recorded for that start, in
tests/cases/fft/flow/start-full.sha256 for the first and
tests/cases/fft/flow/start-drop.sha256 for the drop, and stops if either
differs. A build folder whose stage stamps match its inputs keeps every
stage, so the check then reads the frozen files without a rebuild.


10  Reduced and CI configurations
=================================

The reduced and CI configurations keep every unit, both modes and every
crossing. Each has three passes, an odd count like the full size, so it runs
the same bank schedule. The RTL defaults are the full set, and the flow sets
the others through the top-level parameters. CI builds the CI configuration,
and the reduced one is built outside CI. The parameter sets are listed below.

==========================  ===============  ===============  ===============
Parameter                   Full             Reduced          CI
==========================  ===============  ===============  ===============
PASSES                      5                3                3
N = 4^PASSES                1,024            64               64
DATA_W                      16               10               3
TW_W                        18               12               4
RAM_DEPTH                   256              64               64
RAM_W                       32               21               6
SRAM macro                  fakeram7_256x32  fakeram7_64x21   fakeram7_64x21
Twiddle entries, N/4        256              16               16
HOST_ADDR_W                 11               7                7
Die (um)                    121.5 × 121.5    95.04 × 59.4     95.04 × 36.72
==========================  ===============  ===============  ===============

The RTL rejects a set in which PASSES is even, a sample does not fit an SRAM
word (2 DATA_W > RAM_W), a twiddle entry does not fit four words
(6 TW_W > 4 RAM_W) or a bank does not fit an SRAM (N/4 > RAM_DEPTH), and an
SRAM size other than the two in the table. All three sizes are placed at a
density of 0.65.

The CI set is the smallest tried whose setup fails first on full adders. Every
twiddle SRAM must hold part of an entry (6 TW_W > 3 RAM_W), or synthesis
removes it and the block keeps fewer than 12 SRAMs. In a 21-bit word that
needs TW_W of at least 11, so the CI configuration writes 6-bit words into
the kit's smallest fakeram7 macro, and its multipliers are 5 × 4 bits. The
CI configuration reads its own SRAM wrapper (tests/cases/fft/rtl/ci/fft_ram.sv)
in place of rtl/fft_ram.sv, which accepts the macro's depth and any narrower
word. fft_engine.sv has no define for the CI set, so the testbench passes it
to the engine as parameters. With DATA_W of 2 and TW_W of 3 the multipliers
are faster than the read-out queue's counters, whose paths then fail first
(runs/fft-ci-start.md).


11  Cell count
==============

The counts below come from the first synthesis of each size by the stock
flow's Yosys step, mapped to RVT cells alone. Flops, SRAMs and the two
instantiated buffers keep their hierarchical names in the flat netlist and
are counted by them. A combinational cell takes the unit of the named net
that it drives, or else the unit to which most of its loads belong, resolved
backwards from the registers, SRAMs and ports. Areas are the cells' LEF
sizes in um2, and the two clock buffers count with the clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 34 11 9 12 11 9 12

   * - Unit
     - Cells full
     - Flops
     - um2
     - Cells reduced
     - Flops
     - um2
   * - Butterfly
     - 27,169
     - 1,029
     - 2,846.4
     - 12,943
     - 681
     - 1,422.0
   * - of which the twelve multipliers and product registers
     - 20,972
     - 432
     - 2,108.6
     - 9,297
     - 288
     - 973.7
   * - Frame control, SRAM ports, read-out
     - 3,352
     - 897
     - 546.5
     - 2,355
     - 585
     - 365.9
   * - Sample FIFO
     - 2,636
     - 566
     - 392.2
     - 1,721
     - 374
     - 257.7
   * - Host interface, configuration
     - 197
     - 62
     - 34.4
     - 139
     - 43
     - 24.0
   * - Output interface
     - 113
     - 35
     - 19.4
     - 75
     - 23
     - 12.8
   * - Address generators
     - 85
     - 16
     - 12.1
     - 35
     - 8
     - 5.5
   * - Clocks and resets
     - 24
     - 9
     - 4.3
     - 24
     - 9
     - 4.3
   * - Standard cells
     - 33,576
     - 2,614
     - 3,855.3
     - 17,292
     - 1,723
     - 2,092.2
   * - SRAMs
     - 12
     -
     - 4,213.4
     - 12
     -
     - 740.5

The requirements name a block of about 45,000 cells, and an earlier
per-unit estimate gave about 18,000. The count lies between them, and the
twelve 18 × 18 multipliers dominate it. With their 36-bit product registers
they take about 1,750 cells each, 62% of the standard cells, against about
750 in the estimate. The full and half adders of ASAP7 have inverted outputs
alone, so about 730 cells of each multiplier are inverters, beside about 300
full adders and 144 half adders. In the reduced size the multipliers are
12 × 12 bits and take about 775 cells each. The CI configuration was not
counted by unit. Its first synthesis gave 4,154 standard cells, 737 of them
flops, and the 12 SRAMs. The other 12,600 cells of the
full size are mostly the rest of the butterfly, frame control and the FIFO.
The design is neither padded nor cut to reach a size. The routed start is
larger, because the stock repair steps add buffers, and its count is
recorded in the start record.

The table is of the first synthesis. The present RTL, whose host interface
has 26 more flops for its staged writes (section 5), gives 34,008 cells at
full size in the stock flow's synthesis report, the 12 SRAMs among them.
