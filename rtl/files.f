rtl/pdr.sv
