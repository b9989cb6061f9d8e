Interface
=========

This is what is seen at the ports and registers of ``nzc`` and ``nzc_tile``. The
behaviour behind it, with its cycle rules, is in the specification (sections Datapath
and Control), which this page does not repeat.

Top ports
---------

=================  ===  =====  =========  =================================================
port               dir  width  clock      function
=================  ===  =====  =========  =================================================
``clk``            in   1      -          core clock, 1.0 GHz
``rst_n``          in   1      -          core reset, active low, asynchronous, at least
                                          32 cycles of ``clk``
``in_data``        in   128    clk        four complex samples, I low and Q high per sample
``in_valid``       in   1      clk        ``in_data`` holds a word
``out_data``       out  128    clk        eight real samples, lane p from tile p, two's
                                          complement, or offset binary with FMT = 1
``out_valid``      out  1      clk        ``out_data`` is the output of a valid input word
``axi_clk``        in   1      -          AXI clock, ``clk`` divided by two, rising together
``axi_rst_n``      in   1      -          AXI reset, active low, asynchronous, at least
                                          16 cycles of ``axi_clk``
``s_axi_awaddr``   in   12     axi_clk    write address
``s_axi_awvalid``  in   1      axi_clk
``s_axi_awready``  out  1      axi_clk
``s_axi_wdata``    in   32     axi_clk
``s_axi_wstrb``    in   4      axi_clk    byte strobes
``s_axi_wvalid``   in   1      axi_clk
``s_axi_wready``   out  1      axi_clk
``s_axi_bresp``    out  2      axi_clk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``   out  1      axi_clk
``s_axi_bready``   in   1      axi_clk
``s_axi_araddr``   in   12     axi_clk    read address
``s_axi_arvalid``  in   1      axi_clk
``s_axi_arready``  out  1      axi_clk
``s_axi_rdata``    out  32     axi_clk
``s_axi_rresp``    out  2      axi_clk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``   out  1      axi_clk
``s_axi_rready``   in   1      axi_clk
``scan_en``        in   1      clk        scan shift enable, 0 in functional mode
``scan_in``        in   38     clk        chain inputs; 4p + c is chain c of tile p,
                                          chain 37 shifts on ``axi_clk``
``scan_out``       out  38     clk        chain outputs, chain 37 on ``axi_clk``
=================  ===  =====  =========  =================================================

Tile ports
----------

=================  ===  =====  ==============================================================
port               dir  width  function
=================  ===  =====  ==============================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, registered at the tile's edge
``feed_data``      in   128    lane i holds x[8k + p - 7 + i]
``coef_wr_en``     in   1      write ``coef_wr_data`` into shadow entry ``coef_wr_addr``
``coef_wr_addr``   in   4      entry i, i < (TAPS + 1) / 2; higher entries are ignored
``coef_wr_data``   in   16     c[i], signed Q1.15
``coef_commit``    in   1      one-cycle pulse in the cycle of the first feed word to use the
                               new set; shadow becomes active
``lane_data``      out  16     y[8k + p], seven cycles after feed word k
``scan_en``        in   1      scan shift enable
``scan_in``        in   4      chain inputs
``scan_out``       out  4      chain outputs
=================  ===  =====  ==============================================================

Every functional tile input and output is registered at the tile's edge; ``clk``,
``scan_en`` and the scan chains are not. While the tile is in reset both banks clear,
so ``lane_data`` becomes 0 once the window holds only products with zero
coefficients.

Requests that meet
------------------

Edges after a reset pin is sampled are counted with the sampling edge as the first.

=========================================  =====================================================
case                                       outcome
=========================================  =====================================================
AXI write and read valid in the same       the write is served first, then the read
cycle
AW valid without W                         the slave waits for W; no ready is raised
COEF or CTRL write after a COMMIT          cannot join that commit: the COMMIT response comes
                                           only after every tile has loaded its active bank
shadow write and tile commit in one cycle  not joined (tile rule); the top never issues it
change of D in mid-traffic                 the read from the next cycle uses the new D; a word
                                           can be read twice or skipped; its valid bit travels
                                           with it
COMMIT that changes FMT                    ``out_data`` changes format with output word W, the
                                           first word computed with the new coefficients, at
                                           every delay
transfer pending when ``rst_n`` falls      an access that the core side has acknowledged gets
                                           its own response; any other is answered SLVERR
                                           (read data 0) once the core is in reset, and leaves
                                           FMT as it was
valids low in WACC or RACC                 no transfer takes place, and the slave returns to
                                           IDLE; a master reset by ``axi_rst_n`` drops its
                                           valids at once, so a write whose handshake has not
                                           completed writes nothing
transfer pending when ``axi_rst_n`` falls  valid and ready outputs low from the third axi_clk
                                           edge after ``axi_rst_n`` is sampled low; a write
                                           already at the core side completes, and its
                                           response is lost
reset of one domain alone                  FMT is kept, so with FMT = 1 the zeros of a cleared
                                           datapath leave as 0x8000; the other reset pin must
                                           stay high around it as the specification gives
both resets together                       FMT clears, and ``out_data`` is two's complement
                                           until a COMMIT with FMT = 1
access in the first cycle after            ``rst_n``: the core is out of reset from the second
a reset ends                               clk edge after ``rst_n`` is sampled high, and the
                                           slave raises its readies at the first axi_clk edge
                                           after that; ``axi_rst_n``: the first handshake can
                                           complete at the fourth axi_clk edge after
                                           ``axi_rst_n`` is sampled high
=========================================  =====================================================
