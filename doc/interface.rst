..
   ----------------------------------------------------------------------
   interface.rst    PRFE ports and registers
   ----------------------------------------------------------------------

=================================
PRFE interface specification
=================================

.. sectnum::

Design
======

The phase-reference front end takes two 12-bit ADC samples in every cycle of
the sample clock ``sclk`` on its west edge and emits derotated quantum symbols
as a 64-bit AXI4-Stream without backpressure on its east edge. Firmware
controls it through a 32-bit AHB-Lite subordinate on the fabric clock
``hclk`` at the north edge. The scan pins are on the south edge. The two
clocks are asynchronous to each other, and each has its own reset.

This document gives what is seen at the ports and in the registers of
release 2.1. They are those of release 2.0 and of release 1.2, whose
``sclk`` period was 888.9 ps. Release 2.1 adds the field REVISION to
PARAMS, in bits that read 0 before and still read 0 in release 2.1. The
function behind them is given in the PRFE block specification. Where
releases 1.0 and 1.1 differ, the text says so.

Clocks and resets
=================

The block has two functional clocks, listed below. There is no generated or
divided clock.

.. table:: Clocks

   ========  ============================  ==========  ==========
   Clock     Use                           Period      Scan shift
   ========  ============================  ==========  ==========
   ``sclk``  Sample clock, ADC and stream  800 ps      10 ns
   ``hclk``  Fabric clock, AHB             2.5 ns      10 ns
   ========  ============================  ==========  ==========

``srst_n`` resets the sample domain. It is asynchronous and active low, and
it must stay low with both clocks running for at least 20 ns, 8 ``hclk``
periods and 25 ``sclk`` periods, whichever is longest. ``hresetn``
resets the fabric side of the register block. It is active low, asserted and
released synchronously to ``hclk`` as AHB requires, and it must stay low for
at least one ``hclk`` cycle. At power-up both resets must be applied. The
table below gives what each reset does at the ports.

.. table:: Resets

   ===========  ==============================================  ==============================================
   Reset        Applied                                         Other domain meanwhile
   ===========  ==============================================  ==============================================
   ``srst_n``   The stream is silent. Every configuration       AHB keeps working. ID and PARAMS answer, and
                register and counter returns to its reset       every sample-domain access ends with ERROR.
                value.
   ``hresetn``  ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY      The data path keeps running on its
                and ``ahb_hrdata`` 0. No transfer is accepted.  configuration, and the counters keep counting.
   ===========  ==============================================  ==============================================

The fabric side sees ``srst_n`` through a synchronizer, two or three ``hclk``
edges after each change of the pin. In this document a sample-domain access
"meets ``srst_n``" when the synchronized reset is high at its address phase
edge or at any of its wait state edges.

Ports
=====

The ports are listed below by edge. Every port of the sample domain is timed
to ``sclk`` and every AHB port to ``hclk``.

.. table:: Ports

   =====  ======================  ====  =====  ========  =================================================
   Edge   Port                    Dir   Width  Clock     Use
   =====  ======================  ====  =====  ========  =================================================
   West   ``sclk``                in    1                Sample clock
   West   ``srst_n``              in    1      async     Sample-domain reset, active low
   West   ``adc_valid``           in    1      ``sclk``  Both samples valid
   West   ``adc_data0``           in    12     ``sclk``  Earlier sample, two's complement
   West   ``adc_data1``           in    12     ``sclk``  Later sample, two's complement
   East   ``m_axis_tvalid``       out   1      ``sclk``  One derotated quantum symbol
   East   ``m_axis_tdata``        out   64     ``sclk``  Symbol beat
   East   ``m_axis_tlast``        out   1      ``sclk``  Last symbol of a frame
   North  ``hclk``                in    1                Fabric clock
   North  ``hresetn``             in    1      ``hclk``  Fabric reset, active low
   North  ``ahb_hsel``            in    1      ``hclk``  Subordinate select
   North  ``ahb_haddr``           in    12     ``hclk``  Byte address
   North  ``ahb_htrans``          in    2      ``hclk``  Transfer type
   North  ``ahb_hwrite``          in    1      ``hclk``  Write when high
   North  ``ahb_hsize``           in    3      ``hclk``  Transfer size, only 2 (word) accepted
   North  ``ahb_hburst``          in    3      ``hclk``  Accepted and ignored
   North  ``ahb_hprot``           in    4      ``hclk``  Accepted and ignored
   North  ``ahb_hwdata``          in    32     ``hclk``  Write data
   North  ``ahb_hready``          in    1      ``hclk``  Bus ready
   North  ``ahb_hreadyout``       out   1      ``hclk``  Subordinate ready, from a flop
   North  ``ahb_hrdata``          out   32     ``hclk``  Read data, from flops
   North  ``ahb_hresp``           out   1      ``hclk``  ERROR when high, from a flop
   South  ``scan_en``             in    1                Scan shift enable
   South  ``scan_mode``           in    1                Test mode, opens every unit clock gate
   South  ``scan_in``             in    8                Scan chain inputs
   South  ``scan_out``            out   8                Scan chain outputs, low until the chains are stitched
   =====  ======================  ====  =====  ========  =================================================

The outside delays that the ports are designed for are below. They count
from the clock edge at the registers.

.. table:: Port budgets

   ==================  ===========  =============
   Ports               Input        Output
   ==================  ===========  =============
   ``adc_*``           355 ps
   ``m_axis_*``                     445 ps
   ``ahb_*``           1.1 ns       1.25 ns
   ==================  ===========  =============

Symbol stream
=============

``m_axis_tvalid`` is high for one cycle with each derotated quantum symbol.
The stream has no ``tready``, so the sink must accept every beat. The fields
of ``m_axis_tdata`` are below. How each is computed is given in the block
specification's section on the derotator.

.. table:: Fields of m_axis_tdata

   =======  =============  ===========================================================
   Bits     Field          Value
   =======  =============  ===========================================================
   15:0     I              In-phase component, signed
   31:16    Q              Quadrature component, signed
   47:32    Magnitude      Mean smoothed magnitude of the symbol's neighbour references
   59:48    Frame          Frame index
   60       Weak           A neighbour reference is below FLOOR
   61       Edge           The symbol has only one neighbour reference
   62       Preamble       The first neighbour is a preamble reference
   63       First          First symbol of a frame
   =======  =============  ===========================================================

``m_axis_tlast`` is high with the last symbol of a frame.

Beats follow the transmitter's symbol clock. At the nominal rate they average
one every 8 cycles. Two beats are never closer than 6 cycles, which happens
when the transmitter runs up to 200 ppm fast, and after a frame end or a gap
the remaining symbols leave one every 8 cycles. A sink must accept a beat in
any cycle that meets these rules.

Bus interface
=============

The block is an AHB-Lite subordinate with 32-bit data and a 12-bit byte
address. A transfer starts at a rising edge of ``hclk`` at which
``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high.
IDLE and BUSY transfers get OKAY with no wait state. Only word transfers to
an aligned address in the register map are served. The response to each kind
of transfer is below.

.. table:: Responses

   ===========================================  ===========  ===================================
   Transfer                                     Response     Wait states
   ===========================================  ===========  ===================================
   ``ahb_hsize`` other than 2 (word)            ERROR        1
   ``ahb_haddr[1:0]`` other than 0              ERROR        1
   Address outside the register map             ERROR        1
   ID or PARAMS, read or write                  OKAY         0
   Other register, not meeting ``srst_n``       OKAY         5 to 15, see below
   Other register, meeting ``srst_n``           ERROR        1 at the address phase, else up to 15
   ===========================================  ===========  ===================================

ERROR takes two cycles as AHB requires. ``ahb_hreadyout`` is low and
``ahb_hresp`` high in the first, and both are high in the second. In every
wait state before that, ``ahb_hresp`` is low. A transfer whose address phase
falls in the second ERROR cycle is accepted.

The registers other than ID and PARAMS are in the sample domain and are
reached over a clock crossing, so their accesses have wait states. The number
depends on the clock phases and on what the crossing is still doing. The
bounds below are the specified ones, and the register block's unit
testbench holds each access to the bound of its case. The assertion in the
RTL checks only a looser limit of 16 wait states.

.. table:: Wait states of a sample-domain access

   ======================================================================  =======
   Case                                                                    Bound
   ======================================================================  =======
   Crossing free, as after an access to ID, in idle or after ``srst_n``    7
   Directly after another sample-domain access                             10
   First access after ``hresetn`` while a request is in flight             15
   ======================================================================  =======

Register map
============

The registers are listed below. Every register is 32 bits wide and is
accessed as a whole word. RO registers ignore writes and answer them with
OKAY. RW registers read back what was written in their defined fields.
Reserved bits read as 0, except in TIMING, which reads back all 32 bits. The
RO/WC counters are cleared by any write, whatever its data.

.. table:: Register map

   ===========  ===========  ======  =============  ================================================
   Address      Name         Access  Reset          Content
   ===========  ===========  ======  =============  ================================================
   0x000        ID           RO      0x5052_4645    Block identifier, "PRFE" in ASCII
   0x004        PARAMS       RO      0x0000_020D    Build parameters and metal revision (13 taps)
   0x010        CTRL         RW      0x0000_0000    Run control
   0x014        NCO_FREQ     RW      0x0000_0000    Down-converter NCO increment
   0x018        FRAME        RW      0x0000_0203    Frame length and lock loss limit
   0x01C        CORR         RW      0x0000_0080    Preamble detection threshold
   0x020        PREAMBLE0    RW      0x0000_0000    Preamble symbols 0 to 15
   0x024        PREAMBLE1    RW      0x0000_0000    Preamble symbols 16 to 31
   0x028        TIMING       RW      0x0040_0E14    Timing loop shifts, start level
   0x02C        GAIN         RW      0x7000_2000    Kalman gains
   0x030        FLOOR        RW      0x0000_0000    Reference magnitude floor
   0x034        STATUS       RO      see below      Lock and idle state
   0x040        FRAMES       RO/WC   0x0000_0000    Frames acquired
   0x044        MISSED       RO/WC   0x0000_0000    Frames not acquired
   0x048        LOCKLOSS     RO/WC   0x0000_0000    Losses of lock
   0x04C        PREMISS      RO/WC   0x0000_0000    Expected preambles missed while locked
   0x050        GAPS         RO/WC   0x0000_0000    Frames ended by a gap
   0x054        SYMBOLS      RO/WC   0x0000_0000    Symbols output
   0x058        FLAGGED      RO/WC   0x0000_0000    Symbols output with a flag set
   0x05C        REFUSED      RO/WC   0x0000_0000    Frames missed in the cut hold (from release 1.2)
   0x100 + 4k   COEF[k]      RW      0x0000_0000    Matched-filter coefficient k, k < RRC_TAPS
   ===========  ===========  ======  =============  ================================================

Every address not in the table, including 0x100 + 4k for k of RRC_TAPS and
above, is outside the register map. Releases 1.0 and 1.1 have no REFUSED, so
they answer ERROR at 0x05C, and their PARAMS reads 0x0000_010D at 13 taps.
The fields of each register are given in the table below. Bits that the
table does not name are reserved.

.. table:: Register fields

   ============  =======  ============  ========  ==============================================================
   Register      Bits     Field         Reset     Meaning
   ============  =======  ============  ========  ==============================================================
   ID            31:0     ID            see map   0x5052_4645
   PARAMS        7:0      TAPS          RRC_TAPS  Number of matched-filter taps
   PARAMS        15:8     VERSION       0x02      Register map version (from release 1.2, 0x01 before)
   PARAMS        23:16    REVISION      0x00      Metal revision (from release 2.1, reserved before)
   CTRL          0        RUN           0         When 0, ``adc_valid`` is taken as low
   NCO_FREQ      31:0     FREQ          0         NCO increment per ADC sample, in turns times 2^32
   FRAME         3:0      BLOCKS        3         Blocks per frame minus 1 (1 to 16 blocks)
   FRAME         11:8     MISS_LIMIT    2         Missed preambles that drop lock, 0 taken as 1
   CORR          7:0      THRESHOLD     0x80      Detection threshold, share of the window energy in 1/256
   PREAMBLE0     31:0     SYMBOLS       0         Symbol j (0 to 15) in bits 2j+1:2j, in quarter turns
   PREAMBLE1     31:0     SYMBOLS       0         Symbol j (16 to 31) in bits 2j-31:2j-32, in quarter turns
   TIMING        4:0      KP            20        Proportional shift of the timing loop
   TIMING        12:8     KI            14        Integral shift of the timing loop
   TIMING        23:16    START_LEVEL   64        Power that starts the timing estimate
   GAIN          15:0     FORWARD       0x2000    Forward gain, unsigned fraction, 0x10000 is 1
   GAIN          31:16    BACKWARD      0x7000    Backward gain, unsigned fraction, 0x10000 is 1
   FLOOR         15:0     FLOOR         0         Reference magnitude below which a reference is weak
   STATUS        0        LOCKED        0         The frame synchronizer is locked
   STATUS        1        IDLE          1         No data-path unit busy and no reset, one cycle late
   COEF[k]       15:0     COEF          0         Coefficient k, signed, 0x8000 is -1
   ============  =======  ============  ========  ==============================================================

REVISION is the metal revision of the layout. It is not stored, and no
reset or write changes it. It reads 0x00 in release 2.1, and a later
metal-only change sets a new value with its fix and leaves the other
fields of PARAMS as they were. VERSION changes only with the register
map, so firmware tells two layouts of one register map apart by REVISION.

The other bits of TIMING are stored and read back but have no effect. IDLE
is 0 while ``srst_n`` is applied, so STATUS reads 0x0000_0002 once the data
path is idle after a reset. Each counter register is a 32-bit count of its
event that wraps from 0xFFFF_FFFF to 0.

REFUSED counts the missed frames whose detection fell in the cut hold, the
CUT_RESTART_SLOTS (407) slots that follow a frame cut inside a segment (PRFE
block specification, section Frame synchronizer). Every such frame is also
counted in MISSED, and both counters take it in the same ``sclk`` cycle. A
frame missed while the cut hold is at zero, because its triggering symbol
did not carry rok, is counted in MISSED alone.

Concurrent requests
===================

The AHB port serves one transfer at a time, in order, so a write followed by
a read of the same register always returns the written value. The other
cases in which two requests meet on one register or resource are below.
"The access cycle" is the ``sclk`` cycle in which the sample domain makes an
access. It lies between the address phase and the end of the data phase.

.. table:: Outcome of concurrent requests

   ===============================================  ==============================================================
   Case                                             Outcome
   ===============================================  ==============================================================
   Counter write and its event in the access cycle  The event is kept. The counter reads 1 afterwards.
   Counter write and an event one cycle before      The event is cleared with the count.
   Counter read and its event in the access cycle   The read returns the count without that event, and the next
                                                    read includes it.
   Refused frame between MISSED and REFUSED reads   The frame is in the count of the later read only. For
                                                    matched counts, firmware clears RUN and waits for IDLE
                                                    before it reads both.
   STATUS read and a change of LOCKED or IDLE       The read returns both bits as they are in the access cycle.
                                                    IDLE follows the units one cycle late.
   Configuration write while the data path runs     The whole register changes at one ``sclk`` edge, and every
                                                    unit uses the new value from the next cycle on. Where that
                                                    falls in the data stream is not defined, and two registers
                                                    change at different edges. For a defined change, firmware
                                                    clears RUN, waits for IDLE, writes, and sets RUN again.
   Access that meets ``srst_n``                     ERROR, also for an access already waiting. A write that
                                                    completed just before the reset is undone by it.
   ID or PARAMS during ``srst_n``                   OKAY, as usual.
   First access after ``srst_n`` is released        Accepted in the first cycle in which the fabric side no
                                                    longer sees the reset, and served normally.
   Access in flight when ``hresetn`` is asserted    The access is launched at the first edge after its address
                                                    phase at which the crossing is free. If ``hresetn`` is low at
                                                    any edge before that, the access is never made. Once
                                                    launched it is always made with its own address and data, and
                                                    a read is then discarded. A register never takes any other
                                                    value.
   Transfer while ``hresetn`` is low                Not accepted.
   First access after ``hresetn`` is released       Accepted in the first cycle. A sample-domain access waits
                                                    until a request left in flight has been made.
   Both resets together                             Each applies as above. Afterwards every sample-domain
                                                    register holds its reset value.
   Access while the data path is idle               Served like any other. The register block opens its own
                                                    clock gate for it.
   ===============================================  ==============================================================

Symbol store conflicts
======================

.. note::

   This section is reserved for the rule that decides a read and a write
   of the quantum symbol store that meet on one RAM in one cycle. It is
   added with the back end's interface, and until then the rule stands in
   the block specification's section on the quantum symbol store.
