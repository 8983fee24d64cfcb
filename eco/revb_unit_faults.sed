# Faults that the word register's unit testbench must catch, one sed expression a line
s/(sum\[axis\]\[LOW\] || /(1'b1 || /
s/(sum\[axis\]\[LOW\] || /(1'b0 || /
s/(sum\[axis\]\[LOW-2:0\] != '0)/(sum[axis][LOW-2:1] != '0)/
s/(sum\[axis\]\[LOW-2:0\] != '0)/(sum[axis][LOW-3:0] != '0)/
s/assign cut\[axis\] = round ?/assign cut[axis] = 1'b1 ?/
s/assign up = sum\[axis\]\[LOW-1\]/assign up = sum[axis][LOW-2]/
s/localparam int WHOLE_W = IN_W - LOW + 1;/localparam int WHOLE_W = IN_W - LOW;/
s/WHOLE_W'(\$signed(sum\[axis\]\[IN_W-1:LOW\]))/WHOLE_W'(sum[axis][IN_W-1:LOW])/
s/assign clamp_high = !whole/assign clamp_high = 1'b0 \&\& !whole/
s/assign clamp_high = !whole\[WHOLE_W-1\] \&\&/assign clamp_high = 1'b1 \&\&/
s/assign clamp_low = whole/assign clamp_low = 1'b0 \&\& whole/
s/assign clamp_low = whole\[WHOLE_W-1\] \&\& /assign clamp_low = /
s/(whole\[WHOLE_W-2:15\] != '0)/(whole[WHOLE_W-2:16] != '0)/
s/!(\&whole\[WHOLE_W-2:15\])/!(\&whole[WHOLE_W-2:16])/
s/: clamp_low ? 16'h8000/: clamp_low ? 16'h8001/
s/assign sum\[0\] = sum_re;/assign sum[0] = in_re;/
s/sum_im <= in_im;/sum_im <= in_re;/
s/if (high) begin/if (!high) begin/
s/assign sample = {cut\[1\], cut\[0\]};/assign sample = {cut[0], cut[1]};/
s/: sum\[axis\]\[LOW+15:LOW\];/: sum[axis][LOW+16:LOW+1];/
