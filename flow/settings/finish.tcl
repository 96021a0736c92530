# VIEWS
# The block's Liberty views by corner, each written from the kit's libraries of that corner.
set view_kit_corners {slow SS typical TT fast FF}

# PICTURE
set image_width 1600
