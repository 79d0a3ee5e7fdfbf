/^COMPONENTS /,/^END COMPONENTS$/{
/^ *- spare_c24_[A-Za-z0-9_]* /d
}
