# About 550 pixels across at either level
set resolution [dict get {tile 0.3 top 1.3} $::env(MTR_LEVEL)]
read_db $::env(MTR_BUILD)/6_final.odb
save_image -resolution $resolution -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(MTR_BUILD)/route.png
