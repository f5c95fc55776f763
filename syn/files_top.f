rtl/top/nic_top.sv
