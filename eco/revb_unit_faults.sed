# Faults that the word register's unit testbench must catch, one sed expression a line
s/(sum_re\[5\] || /(1'b1 || /
s/(sum_im\[5\] || /(1'b0 || /
s/sum_re\[3:0\] != 4'd0/sum_re[3:1] != 3'd0/
s/sum_im\[3:0\] != 4'd0/sum_im[2:0] != 3'd0/
s/assign up_im = round \&\&/assign up_im = 1'b1 \&\&/
s/assign clamp_im = round \&\&/assign clamp_im = 1'b0 \&\&/
s/assign clamp_re = round \&\&/assign clamp_re = 1'b1 \&\&/
s/assign clamp_im = round \&\& (/assign clamp_im = round \&\& !rounded_im[SUM_W-1] \&\& (/
s/rounded_re\[SUM_W-1:15\]/rounded_re[SUM_W-1:16]/
s/{15{!rounded_re\[SUM_W-1\]}}/{15{rounded_re[SUM_W-1]}}/
s/{sum_im\[IN_W-1\], sum_im\[IN_W-1:5\]}/{1'b0, sum_im[IN_W-1:5]}/
s/if (high) begin/if (!high) begin/
s/assign sample = {cut_im, cut_re};/assign sample = {cut_re, cut_im};/
