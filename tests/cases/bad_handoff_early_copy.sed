# Early view that is the late view under the early view's name
s/^library (banburyn_typ) {$/library (banburyn_typ_early) {/
