// Slice netlist whose module carries another name, so that the top's slices find no module to link.
module rqa_slice_renamed (
  input clk
);
endmodule
