signoff-4: whole run on the banked clock structure, stopped at crossings
========================================================================

The whole run ``signoff run signoff/watton_sf.toml -j 8 --out build/signoff/whole-4 --record`` (signoff 1.6d) was
started on the final GDS and DEF of commit c2c37e3. Its lock, design, size, structure (6 of 6), equiv (6 of 6)
and antenna checks passed. The crossings check failed, and the run was stopped there, after about 9 minutes, since
the layout was about to change again.

::

  FAIL  crossings    9 of 12 items passed, 439 s
        fail unlisted/func: 1280 crossings with no [[crossing]] entry: u_core.u_link_receiver.g_entry[7].high_q[9]
        (hit_clk) to u_core.u_link_receiver.word_high_q[9] (clk), ...
        fail qualified/u_core.u_link_receiver.g_entry[*].data_q: ... matches no crossing

The link receiver's FIFO entries had been split into the upper slot bits, bit 0 of each slot and the slot flags
(commit e87ef72), but the qualified crossing of the configuration still named the entry data register of before.
The entry now lists ``high_q``, ``low_q`` and ``slot_empty_q`` (commit 6644550). The read side of the crossing is
unchanged: an entry is read a clock after the synchronized write pointer shows it written.

Not run: every check after antenna. The routed power of this layout is in power-4.
