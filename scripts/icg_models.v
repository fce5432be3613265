// Clock gate models

`define ICG_MODEL(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_SL)
