7c61163ffc45cc37afc3641c24c983abb11781bf412e447aeda3b541fb123e30  build/sosnar_attn/final/final.def
f7547d9c7f2ff7ccf320d3054c41f845a14ff4105ce43c279cc5a5611e617638  build/1g/sosnar_attn/final/final.def
