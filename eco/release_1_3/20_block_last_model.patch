--- a/model/fsc_frame_model.sv
+++ b/model/fsc_frame_model.sv
@@ -402,6 +402,7 @@
             beat[60] = first && block_x == 0 && block_y == 0;
             beat[61] = first;
             beat[62] = last && block_y * int'(settings.blocks_x) + block_x == blocks - 1;
+            beat[63] = last;
             beats.push_back(beat);
           end
         end
