/^`ifdef FUNCTIONAL/a\
    wire [47:0] core_dout;\
    assign A_DOUT = core_dout | 48'h20;
/^`ifdef FUNCTIONAL/,/^`else/s/\.A_DOUT(A_DOUT)/.A_DOUT(core_dout)/
