launch    capture     ends setup slow  hold slow setup fast  hold fast  exceptions
clk_main  clk_main   36335      1.031      0.276      3.211      0.083  none
clk_main  clk_half     368      2.798      0.607      3.345      0.226  1, 2
clk_main  clk_qtr      126      2.310      0.407      2.854      0.152  none
clk_half  clk_main     219      2.693      0.508      3.583      0.137  none
clk_half  clk_half    1203      2.882      0.361      3.586      0.121  none
clk_half  clk_qtr        0          -          -          -          -  none
clk_qtr   clk_main      42      1.959      0.788      3.171      0.295  none
clk_qtr   clk_half       0          -          -          -          -  none
clk_qtr   clk_qtr      371      2.694      0.339      3.003      0.115  none

The exceptions that apply to these pairs, each with its written reason:

 1  constraints/exceptions_func.tcl:119
    set_multicycle_path 2 -setup -start -from $dump_registers -to [get_clocks clk_half]
    The dump registers change only on clk_main edges at which clk_half
    rises, and the estimator never captures them on that edge (both asserted
    in the RTL). Their paths into clk_half therefore have one whole clk_half
    period.

 2  constraints/exceptions_func.tcl:122
    set_multicycle_path 1 -hold -start -from $dump_registers -to [get_clocks clk_half]
    The hold check stays on the edge at which the dump registers change.

30 passed, 0 failed
