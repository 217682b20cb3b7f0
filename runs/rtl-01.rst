rtl-01: register names between the RTL and synthesis
====================================================

signoff-01 left the ``rtl`` check open with 2,832 of 12,969 registers'
next states different from the RTL, 23 of them reported as different in
``u_event.res_r[1]``, while equiv and gatesim passed. The check's
points.txt named the registers::

    differs registers u_event.res_r[1][10]
    ...
    only in the final netlist: u_event.res_r[0][12]
    ...
    unmatched registers gen_engine[0].u_engine.branch.metric[0]

``res_r`` is an unpacked array of twelve 11-bit words (rtl/mlsd_event.sv),
written all at once. Yosys made it a memory, merged the twelve write ports
into wide ones and widened the words (memory_share and opt_mem_widen), so
the flops came out as ``res_r[0][0]`` to ``res_r[2][43]``. Bit ``[1][2]``
of the netlist was then a different bit from ``res_r[1][2]`` of the RTL,
and the check compared them by name. The same happened to ``carry_up`` and
``carry_down`` of the reliability unit and to ``bus_select`` of the sample
buffer. The function was never wrong, which is why equiv and gatesim
passed.

The first fix maps every array word by word before synthesis
(``proc; memory -nowiden`` in flow/synth.tcl) and moves the flop renaming
after the last generic optimization. Judged with
``signoff run --only rtl -D stage=floorplan`` on the synthesized netlist,
this left 284 registers different and two without a partner::

    note: 2 registers of the RTL have no partner: rbus_valid[0], rbus_valid[1]
    note: 2 registers of the final netlist have no partner: u_sample_buffer._5587_, u_sample_buffer._5588_
    note: every difference comes through those registers

The yosys log showed the cause. ``memory_dff`` took the sample buffer's
``bus_valid`` register, which is loaded from the array ``read_valid``, into
the array's read port, and memory_map then rebuilt it as two unnamed flops
with the reset moved behind them and a third flop for the delayed reset::

    Checking read port `\read_valid'[0] in module `\mlsd_sample_buffer$mlsd.u_sample_buffer': merging output FF to cell.
    Extracted data FF from read port 0 of mlsd_sample_buffer$mlsd.u_sample_buffer.read_valid: $\read_valid$rdreg[0]

With ``memory -nowiden -nordff`` no register is merged into a read port.
The netlist then has no flop with an automatic name (three before, of
12,882), and the check's registers item passes::

    FAIL  rtl          7 of 8 items passed, 593 s
            fail pending/registers: nothing fails under the pending row mlsd:rtl:registers: remove the row
            note: not a full proof: 999 of 41257 compare points rest on 20000 random cycles

The pending row was removed. 999 compare points (ACS metrics and the
branch products) rest on random cycles rather than a proof, as the check
notes. This was judged on the floorplan database only. The routed database
of the same netlist is judged in the next full sign-off run.

=============================== ================ ================ ============
netlist                         differing        without partner  auto-named
=============================== ================ ================ ============
signoff-01 (route-01)           2,832            97 only in one   --
memory -nowiden                 284              2 + 2            3
memory -nowiden -nordff         0                0                0
=============================== ================ ================ ============
