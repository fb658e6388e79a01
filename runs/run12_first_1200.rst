Run 12: first layout of the 1,200 MHz grade
===========================================

The flow of commit a71233c ran with ``GRADE=1200`` from synthesis to the
timing checks with the top's M7 wires (``make GRADE=1200 final views
m7-clock-split``), with the 1,000 MHz grade's repair settings. In this run the
pins were placed by the pin plan of ``flow/pins.tcl``; the pin table, which
the same commit brought in, was written after it, when the abstracts of the
two grades were found to differ in 473 pins.

Synthesis at 0.833 ns built the products and sums of the fitter with wider
carry networks than at 1.0 GHz and estimated the clock met with 2 ps to spare
(25,694 cells with the macros). The slowest paths of release 1.1 at 0.833 ns,
the fitter's products among them, were no longer the limit::

    placement, ideal clock     setup +13.70 ps   u_fitter.f2_factor_y[2] to f3_product_y[23]
    after the tree, SS / FF    setup +15.37 ps   hold +6.35 ps
    routed, SS / FF            setup +17.26 ps   hold +10.07 ps, 0 router violations
    MISS setup at SS, data factor 2, clock factor 0: WNS -35.37 ps, TNS -45.62 ps; without the top's wires 17.09 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 6.17 ps
    MISS setup at SS with the clock tree split: worst bound -61.38 ps at u_fetch.axi_arvalid$_SDFFE_PP0P_/D
    MET  hold  at FF with the clock tree split: worst bound 1.79 ps

The layout met sign-off's bar in the flow but not the top's wires. Timed
with the coupling doubled at SS, three endpoints missed:

==============================================  ========  ========  ==========================================
Path                                            Without   With      Cause
==============================================  ========  ========  ==========================================
``rst_n`` to ``u_fetch.axi_arvalid``            +54.45    -35.37    a two-fold buffer driving 28 fF at 118 ps
                                                                    slew, behind two hold delay cells
``scan_in[0]`` to ``u_pack.meta_data[23]/SI``   +140.84   -7.10     the port's buffer sized down to a hold
                                                                    delay cell, 16.5 fF at 380 ps slew
``u_fitter.f1_dy[9]`` to ``f2_plane_valid``     +39.52    -3.14     M7 wire on the slope's nets
==============================================  ========  ========  ==========================================

The two port paths had room at 1.0 GHz, whose budgets leave 83.5 ps more
inside the block; the 1,000 MHz grade's worst path with the top's wires is
the same ``rst_n`` path. Weak drivers on long nets lose most to the added
coupling, and the flow's repair, timed without the top's wires, saw these
paths as met.

Trials
------

Two trials ran the same flow in scratch copies with the pin plan's pins:

- A: repair to a setup margin of 30 ps after the tree and 50 ps on global
  and extracted routes, with data slew held to 90 ps in every repair. Flow
  setup +59.11 ps, hold +10.07 ps; with the top's wires +52.71 ps and
  +4.91 ps; split +25.88 ps and +1.35 ps. Standard-cell area 13,962 um2 with
  the macros' placement area counted (13,437 um2 for the 1,000 MHz grade),
  SLVT 5.01% of cells.
- B: A with synthesis's wire derate raised from 0.05 to 0.12. Flow setup
  +74.41 ps; with the top's wires +53.48 ps and +5.51 ps; split +29.39 ps and
  +0.68 ps. Area 14,044 um2, SLVT 7.66%.

Both met every bound. B's wider synthesis margin gained 15 ps of flow slack
but little with the top's wires, whose loss sits on a few nets, and it cost
hold margin in the split bound and more cells. A's settings went into commit
a429656; run 13 is their layout with the pins of the table.
