# PICTURE
set image_width 1600
