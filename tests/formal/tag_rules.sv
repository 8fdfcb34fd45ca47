// record tags as the signature units keep them: {frame, line}, frames counted modulo four
package tag_rules;

  function automatic logic older(input logic [12:0] tag, input logic [12:0] than);
    logic [1:0] step;
    step = than[12:11] - tag[12:11];
    return (step == 2'd1) || ((step == 2'd0) && (tag[10:0] < than[10:0]));
  endfunction

  // the next line of the same frame, or line 0 of the next frame
  function automatic logic [12:0] successor(input logic [12:0] tag, input logic begins);
    return begins ? {tag[12:11] + 2'd1, 11'd0} : {tag[12:11], tag[10:0] + 11'd1};
  endfunction

endpackage
